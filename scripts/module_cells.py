#!/usr/bin/env python3
import argparse
import collections
import re

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
REGISTER = re.compile(r"^(DFF|SDF|ICG|DLL|DH|fakeram)")
INSTANCE = re.compile(r"^\s+(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
KEYWORDS = {"input", "output", "wire", "module", "assign"}


def is_output(master, pin):
    return pin in OUTPUT_PINS or (master.startswith("fakeram") and pin.startswith("rd_out"))


def read_netlist(path):
    cells = {}
    for master, name, body in INSTANCE.findall(open(path).read()):
        if master in KEYWORDS:
            continue
        cells[name.lstrip("\\")] = (master, {pin: net.strip() for pin, net in CONNECTION.findall(body)})
    return cells


# A register's unit is its instance path less the last name, cut to the depth
# asked for. Macros belong to the column store.
def unit_of(name, master, depth):
    if master.startswith("fakeram"):
        return "u_core.u_store"
    path = re.sub(r"\$.*", "", name).split(".")[:-1]
    return ".".join(path[:depth]) or "top"


# GATES BY UNIT
# Each gate goes to the unit whose registers and macros it feeds. A gate in
# the fan-in of two units counts as shared, and one that feeds only ports or
# nothing as ports.
def count(path, depth):
    cells = read_netlist(path)
    driver = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if is_output(master, pin):
                driver[net] = name
    units = collections.defaultdict(set)
    for name, (master, pins) in cells.items():
        if not REGISTER.match(master):
            continue
        unit = unit_of(name, master, depth)
        stack = [net for pin, net in pins.items() if not is_output(master, pin)]
        while stack:
            gate = driver.get(stack.pop())
            if gate is None or REGISTER.match(cells[gate][0]) or unit in units[gate]:
                continue
            units[gate].add(unit)
            stack.extend(net for pin, net in cells[gate][1].items() if not is_output(cells[gate][0], pin))
    counts = collections.Counter()
    for name, (master, pins) in cells.items():
        if REGISTER.match(master):
            counts[unit_of(name, master, depth), "registers"] += 1
        elif len(units[name]) == 1:
            counts[next(iter(units[name])), "gates"] += 1
        else:
            counts["shared" if units[name] else "ports", "gates"] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--depth", type=int, default=3)
    arguments = parser.parse_args()
    before = count(arguments.before, arguments.depth)
    after = count(arguments.after, arguments.depth)
    print(f"before: {arguments.before}\nafter:  {arguments.after}")
    print(f"{'unit':36s} {'gates':>7s} {'gates':>7s} {'change':>7s} {'registers':>10s} {'registers':>10s}")
    print(f"{'':36s} {'before':>7s} {'after':>7s} {'':>7s} {'before':>10s} {'after':>10s}")
    # Units of under 10 gates, such as clock gates and synchronizers, go on one line
    rows = collections.defaultdict(lambda: [0, 0, 0, 0])
    for unit in {unit for unit, _ in before} | {unit for unit, _ in after}:
        figures = [before[unit, "gates"], after[unit, "gates"], before[unit, "registers"], after[unit, "registers"]]
        row = rows[unit if max(figures[:2]) >= 10 else "units of under 10 gates"]
        for index, figure in enumerate(figures):
            row[index] += figure
    for unit, (gates_before, gates_after, registers_before, registers_after) in sorted(rows.items()):
        print(f"{unit:36s} {gates_before:7d} {gates_after:7d} {gates_after - gates_before:+7d} "
              f"{registers_before:10d} {registers_after:10d}")
    total_before, total_after = sum(before.values()), sum(after.values())
    print(f"{'all cells':36s} {total_before:7d} {total_after:7d} {total_after - total_before:+7d}")


if __name__ == "__main__":
    main()

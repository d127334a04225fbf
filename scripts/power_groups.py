#!/usr/bin/env python3
import argparse
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

TOLERANCE = 0.001
GROUPS = ("clock network", "registers", "combinational", "hold cells", "port buffers", "SRAMs", "taps and fill")
REGISTER = re.compile(r"^(SDFH|DFF|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
HOLD = re.compile(r"^HB")
PORT_BUFFER = re.compile(r"^BUF")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
# Output pins of the buffers, inverters and gates that can drive a clock net
CLOCK_DRIVER_PINS = {"Y", "GCLK"}
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class Unparsed(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_table(path):
    """Rows of a per-instance power table, in watts."""
    if not path.is_file():
        raise Unparsed(f"no power table {path}")
    rows = []
    with path.open() as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or len(header) != 6:
            raise Unparsed(f"{path}:1: not a power table header")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Unparsed(f"{path}:{number}: {len(fields)} fields, expected 6")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                raise Unparsed(f"{path}:{number}: power is not a number: {line.strip()[:80]}")
            if abs(internal + switching + leakage - total) > 1e-12 + 1e-6 * abs(total):
                raise Unparsed(f"{path}:{number}: parts do not add up to the total")
            rows.append((fields[0], fields[1], internal, switching, leakage, total))
    if not rows:
        raise Unparsed(f"{path}: no rows")
    return rows


def read_def(path):
    """Components {name: master} and nets [(use, [(instance, pin)], [port])] of a DEF."""
    if not path.is_file():
        raise Unparsed(f"no layout {path}")
    components = {}
    nets = []
    section = None
    expected = {}
    pending = ""
    collecting = False
    with path.open() as design:
        for number, line in enumerate(design, 1):
            stripped = line.strip()
            if section is None:
                match = re.match(r"^(COMPONENTS|NETS)\s+(\d+)\s*;", stripped)
                if match:
                    section = match.group(1)
                    expected[section] = int(match.group(2))
                continue
            if stripped.startswith("END "):
                section = None
                continue

            if section == "COMPONENTS":
                pending = f"{pending} {stripped}".strip()
                if not pending.endswith(";"):
                    continue
                match = re.match(r"^-\s+(\S+)\s+(\S+)", pending)
                if not match:
                    raise Unparsed(f"{path}:{number}: {pending[:80]}")
                components[plain(match.group(1))] = match.group(2)
                pending = ""
                continue

            # Connections come first in a net, then its USE, then the wires.
            if stripped.startswith("- "):
                name = stripped.split()[1]
                nets.append([None, [], []])
                collecting = True
                stripped = stripped[len(name) + 2:]
            if not collecting:
                continue
            head, plus, tail = stripped.partition("+")
            for instance, pin in CONNECTION.findall(head):
                if instance == "PIN":
                    nets[-1][2].append(plain(pin))
                else:
                    nets[-1][1].append((plain(instance), pin))
            if plus:
                match = re.search(r"\+\s*USE\s+(\w+)", plus + tail)
                if match:
                    nets[-1][0] = match.group(1)
                if re.search(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD|SHAPE|SOURCE|WEIGHT)", plus + tail):
                    collecting = False
            if stripped.endswith(";"):
                collecting = False
    for section, count in (("COMPONENTS", len(components)), ("NETS", len(nets))):
        if section not in expected:
            raise Unparsed(f"{path}: no {section} section")
        if count != expected[section]:
            raise Unparsed(f"{path}: {section} says {expected[section]}, found {count}")
    return components, [(use or "SIGNAL", cells, ports) for use, cells, ports in nets]


def unit_of(name, depth):
    hierarchy = name.split(".")[:-1]
    return ".".join(hierarchy[:depth]) if hierarchy else "(top)"


def common_unit(units):
    split = [unit.split(".") for unit in units if unit != "(top)"]
    if not split or len(split) != len(units):
        return "(top)"
    common = []
    for parts in zip(*split):
        if len(set(parts)) != 1:
            break
        common.append(parts[0])
    return ".".join(common) or "(top)"


class Layout:
    """Cell classes of a routed layout, from its DEF."""

    def __init__(self, path, sram, depth):
        self.components, nets = read_def(path)
        self.sram = sram
        self.depth = depth
        self.clock_cells = {name for name, master in self.components.items() if CLOCK_GATE.match(master)}
        self.clock_sinks = defaultdict(list)
        self.clock_driver = {}
        self.port_buffers = set()
        self.signal_ports = 0
        hold_nets = defaultdict(list)
        for index, (use, cells, ports) in enumerate(nets):
            for instance, pin in cells:
                if HOLD.match(self.components.get(instance, "")):
                    hold_nets[instance].append(index)
        for use, cells, ports in nets:
            if use in ("POWER", "GROUND"):
                continue
            if use == "CLOCK":
                drivers = [instance for instance, pin in cells if pin in CLOCK_DRIVER_PINS]
                for driver in drivers:
                    self.clock_cells.add(driver)
                    self.clock_sinks[driver] += [instance for instance, pin in cells if pin not in CLOCK_DRIVER_PINS]
                for instance, pin in cells:
                    if pin not in CLOCK_DRIVER_PINS:
                        self.clock_driver[(instance, pin)] = drivers[0] if drivers else ports[0] if ports else None
                continue
            if ports:
                self.signal_ports += len(ports)
                buffer = self.port_buffer(nets, hold_nets, cells)
                if buffer:
                    self.port_buffers.add(buffer)
        self.clock_units = {}

    def port_buffer(self, nets, hold_nets, cells):
        """The buffer that a port meets, past any hold cells that repair put in front of it."""
        seen = set()
        while len(cells) == 1 and cells[0][0] not in seen:
            instance = cells[0][0]
            master = self.components.get(instance, "")
            if PORT_BUFFER.match(master):
                return instance
            if not HOLD.match(master) or len(hold_nets[instance]) != 2:
                return None
            seen.add(instance)
            cells = [cell for index in hold_nets[instance] for cell in nets[index][1] if cell[0] not in seen]
        return None

    def group(self, name, master):
        if master == self.sram:
            return "SRAMs"
        if PHYSICAL.match(master):
            return "taps and fill"
        if name in self.clock_cells:
            return "clock network"
        if REGISTER.match(master):
            return "registers"
        if HOLD.match(master):
            return "hold cells"
        if name in self.port_buffers:
            return "port buffers"
        return "combinational"

    def clock_unit(self, name):
        """The deepest unit that holds every sink below a clock cell."""
        if name not in self.clock_units:
            self.clock_units[name] = "(top)"
            units = set()
            for sink in self.clock_sinks.get(name, []):
                units.add(self.clock_unit(sink) if sink in self.clock_cells else unit_of(sink, self.depth))
            self.clock_units[name] = common_unit(units) if units else unit_of(name, self.depth)
        return self.clock_units[name]

    def unit(self, name, group):
        return self.clock_unit(name) if group == "clock network" else unit_of(name, self.depth)


def summarize(rows, layout):
    """Power in mW by group and by unit, and the rows that the layout does not know."""
    groups = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    units = defaultdict(lambda: [0, 0.0, 0, 0.0])
    names = set()
    mismatched = []
    for name, cell, *power in rows:
        names.add(name)
        master = layout.components.get(name)
        if master is not None and master != cell:
            mismatched.append(f"{name} is {cell} in the table and {master} in the layout")
        group = layout.group(name, cell)
        entry = groups[group]
        entry[0] += 1
        for index, watts in enumerate(power, 1):
            entry[index] += watts * 1e3
        if group in ("registers", "clock network"):
            slot = 0 if group == "registers" else 2
            unit = units[layout.unit(name, group)]
            unit[slot] += 1
            unit[slot + 1] += power[3] * 1e3
    missing = sorted(set(layout.components) - names)
    extra = sorted(names - set(layout.components))
    return groups, units, missing, extra, mismatched


class Report:
    """Lines for the terminal and the report file, whose last line is the verdict."""

    def __init__(self, path):
        self.path = path
        self.lines = []

    def say(self, text=""):
        print(text)
        self.lines.append(text)

    def finish(self, failures):
        for failure in failures:
            self.say(f"FAIL {failure}")
        self.say(f"result: {'FAIL' if failures else 'PASS'}")
        self.path.parent.mkdir(parents=True, exist_ok=True)
        self.path.write_text("\n".join(self.lines) + "\n")
        return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", type=Path, help="per-instance power table of the sign-off power step")
    parser.add_argument("--def", dest="design", type=Path, required=True, help="routed DEF of the same layout")
    parser.add_argument("--signoff-report", type=Path, required=True, help="report.json of the same sign-off run")
    parser.add_argument("--limits", type=Path, required=True, help="sign-off limits with power.macro_mw")
    parser.add_argument("--layout-table", type=Path, help="per-instance table of the layout program")
    parser.add_argument("--layout-summary", type=Path, help="report_power -format json of the layout program")
    parser.add_argument("--sram", default="fakeram_256x128")
    parser.add_argument("--depth", type=int, default=3, help="levels of the instance name that make a unit")
    parser.add_argument("--report", type=Path, required=True)
    args = parser.parse_args()
    if bool(args.layout_table) != bool(args.layout_summary):
        parser.error("--layout-table and --layout-summary go together")

    report = Report(args.report)
    say = report.say
    finish = report.finish

    # INPUTS
    try:
        rows = read_table(args.table)
        program_rows = read_table(args.layout_table) if args.layout_table else None
        layout = Layout(args.design, args.sram, args.depth)
        figures = json.loads(args.signoff_report.read_text())["figures"]
        signoff_total = float(figures["power_mw"])
        allowance = float(tomllib.loads(args.limits.read_text())["power"]["macro_mw"][args.sram])
        program_total = None
        if program_rows:
            program_classes = json.loads(args.layout_summary.read_text())
            program_total = 1e3 * float(program_classes["Total"]["total"])
    except (Unparsed, OSError, KeyError, TypeError, ValueError) as problem:
        say(f"power groups: cannot judge, {type(problem).__name__}: {problem}")
        return finish(["unreadable input"])

    failures = []
    groups, units, missing, extra, mismatched = summarize(rows, layout)
    for label, names in (("layout cells without a row", missing), ("rows of no layout cell", extra),
                         ("rows whose cell differs from the layout", mismatched)):
        if names:
            failures.append(f"{len(names)} {label}: {', '.join(names[:3])}{' ...' if len(names) > 3 else ''}")
    if program_rows:
        program_groups, program_units, *program_faults = summarize(program_rows, layout)
        for label, names in zip(("layout cells without a row", "rows of no layout cell", "cells that differ"),
                                program_faults):
            if names:
                failures.append(f"layout program table: {len(names)} {label}: {', '.join(names[:3])}")

    # SRAM ALLOWANCE
    # Sign-off adds power.macro_mw to each macro for its IR drop step and to
    # its total, but not to the instance table or to the parts of the total.
    srams = groups["SRAMs"][0]
    table_total = sum(entry[4] for entry in groups.values())
    if abs(table_total + srams * allowance - signoff_total) <= TOLERANCE * signoff_total:
        added = srams * allowance
        allowance_text = f"not in the table, added here ({srams} x {allowance:g} mW = {added:.3f} mW)"
    elif abs(table_total - signoff_total) <= TOLERANCE * signoff_total:
        added = 0.0
        allowance_text = "already in the table"
    else:
        added = srams * allowance
        allowance_text = "not found: the table matches the total neither with nor without it"

    # BY GROUP
    say("Workload power by group, TT")
    say(f"sign-off table   {args.table} ({len(rows)} rows)")
    if program_rows:
        say(f"layout program   {args.layout_table} ({len(program_rows)} rows)")
    say(f"layout           {args.design} ({len(layout.components)} cells, {len(layout.port_buffers)} port buffers "
        f"on {layout.signal_ports} signal ports)")
    say(f"SRAM allowance   {allowance:g} mW per {args.sram} from power.macro_mw, {allowance_text}")
    say()
    parts = f"{'internal':>9} {'switching':>9} {'leakage':>8} {'total':>8}"
    say(f"{'':22} {'sign-off (mW)':^37}" + (f" | {'layout program (mW)':^37} | {'total':>7}" if program_rows else ""))
    say(f"{'group':16} {'cells':>6} {parts}" + (f" | {parts} | {'change':>7}" if program_rows else ""))

    def columns(entry):
        return f"{entry[1]:9.3f} {entry[2]:9.3f} {entry[3]:8.3f} {entry[4]:8.3f}"

    def change(new, old):
        return f"{100.0 * (new - old) / old:+6.1f}%" if old else f"{'':>7}"

    sums = [0, 0.0, 0.0, 0.0, 0.0]
    program_sums = [0, 0.0, 0.0, 0.0, 0.0]
    for group in GROUPS:
        entry = groups[group]
        sums = [a + b for a, b in zip(sums, entry)]
        text = f"{group:16} {entry[0]:6d} {columns(entry)}"
        if program_rows:
            other = program_groups[group]
            program_sums = [a + b for a, b in zip(program_sums, other)]
            text += f" | {columns(other)} | {change(other[4], entry[4])}"
        say(text)
    allowance_row = [0, 0.0, 0.0, 0.0, added]
    text = f"{'SRAM allowance':16} {'':6} {'':9} {'':9} {'':8} {added:8.3f}"
    say(text + (f" | {'':9} {'':9} {'':8} {0.0:8.3f} |" if program_rows else ""))
    sums = [a + b for a, b in zip(sums, allowance_row)]
    say(f"{'total':16} {sums[0]:6d} {columns(sums)}" + (f" | {columns(program_sums)} |" if program_rows else ""))
    if program_rows:
        say(f"{'total without allowance':23} {'':28} {sums[4] - added:8.3f} | {'':28} {program_sums[4]:8.3f} | "
            f"{change(program_sums[4], sums[4] - added)}")
    say()

    # AGAINST THE TOTALS
    share = abs(sums[4] - signoff_total) / signoff_total
    say(f"groups {sums[4]:.3f} mW against the sign-off total {signoff_total:.3f} mW: {100 * share:.3f}% apart, "
        f"limit {100 * TOLERANCE:g}%")
    if share > TOLERANCE:
        failures.append(f"groups add up to {sums[4]:.3f} mW, sign-off total {signoff_total:.3f} mW")
    if program_rows:
        share = abs(program_sums[4] - program_total) / program_total
        say(f"layout program groups {program_sums[4]:.3f} mW against its report_power total {program_total:.3f} mW: "
            f"{100 * share:.3f}% apart")
        if share > TOLERANCE:
            failures.append(f"layout program groups add up to {program_sums[4]:.3f} mW, "
                            f"report_power {program_total:.3f} mW")
    say()

    # OWN CLASSES
    # Both programs also split their totals by the timer's own classes, in
    # which clock gates count as clock cells and the sign-off macro figure
    # holds the allowance.
    if program_rows:
        say(f"{'own classes (mW)':22} {'sign-off':>9} {'layout program':>15}")
        for name, key in (("clock", "Clock"), ("sequential", "Sequential"), ("combinational", "Combinational"),
                          ("macro", "Macro")):
            say(f"{name:22} {float(figures[f'{name}_power_mw']):9.3f} {1e3 * float(program_classes[key]['total']):15.3f}")
        say()

    # BY UNIT
    say(f"Registers and clock network by unit (first {args.depth} levels of the instance name). A clock cell goes "
        "to the deepest unit that holds all of its sinks.")
    heading = f"{'unit':40} {'registers':>9} {'mW':>7} {'clock cells':>11} {'mW':>7}"
    say(heading + (f" | {'registers mW':>12} {'clock mW':>9}" if program_rows else ""))
    ordered = sorted(units, key=lambda unit: -(units[unit][1] + units[unit][3]))
    for unit in ordered:
        registers, register_mw, clocks, clock_mw = units[unit]
        text = f"{unit:40} {registers:9d} {register_mw:7.3f} {clocks:11d} {clock_mw:7.3f}"
        if program_rows:
            other = program_units.get(unit, [0, 0.0, 0, 0.0])
            text += f" | {other[1]:12.3f} {other[3]:9.3f}"
        say(text)
    registers = sum(entry[1] for entry in units.values())
    clocks = sum(entry[3] for entry in units.values())
    say(f"{'total':40} {groups['registers'][0]:9d} {registers:7.3f} {groups['clock network'][0]:11d} {clocks:7.3f}")
    say()
    return finish(failures)


if __name__ == "__main__":
    sys.exit(main())

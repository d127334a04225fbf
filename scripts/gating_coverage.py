#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from power_groups import CLOCK_GATE, Layout, Report, Unparsed, read_table, unit_of

ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
OUTPUT_PINS = ("QN", "Q")


def read_activity(path):
    """{pin or port: (toggles per second, duty)} from the sign-off activity script."""
    if not path.is_file():
        raise Unparsed(f"no activity file {path}")
    activity = {}
    with path.open() as script:
        for line in script:
            match = ACTIVITY.match(line)
            if match:
                activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise Unparsed(f"{path}: no pin activity")
    return activity


def clock_source(layout, instance, pin):
    """The first clock gate above a clock pin, or the clock port when there is none."""
    driver = layout.clock_driver.get((instance, pin))
    for _ in range(64):
        if driver is None or driver not in layout.components:
            return driver or "unknown", driver or "unknown"
        master = layout.components[driver]
        if CLOCK_GATE.match(master):
            return driver, clock_source(layout, driver, "CLK")[1]
        driver = layout.clock_driver.get((driver, "A"))
    return "unknown", "unknown"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", type=Path, help="per-instance power table of the sign-off power step")
    parser.add_argument("--activity", type=Path, required=True, help="activity.tcl of the same sign-off run")
    parser.add_argument("--def", dest="design", type=Path, required=True, help="routed DEF of the same layout")
    parser.add_argument("--clock", default="core_clk", help="free-running clock port that shares refer to")
    parser.add_argument("--sram", default="fakeram_256x128")
    parser.add_argument("--depth", type=int, default=3, help="levels of the instance name that make a unit")
    parser.add_argument("--meaningful-mw", type=float, default=1.0)
    parser.add_argument("--report", type=Path, required=True)
    args = parser.parse_args()

    report = Report(args.report)
    say = report.say
    finish = report.finish

    try:
        rows = read_table(args.table)
        activity = read_activity(args.activity)
        layout = Layout(args.design, args.sram, args.depth)
    except (Unparsed, OSError) as problem:
        say(f"gating coverage: cannot judge, {problem}")
        return finish(["unreadable input"])
    failures = []
    clock_rate = activity.get(args.clock, (0.0, 0.0))[0] / 2
    if clock_rate <= 0:
        return finish([f"no activity on the clock port {args.clock}"])

    # REGISTERS
    registers = []
    no_clock = []
    for name, cell, internal, switching, leakage, total in rows:
        if layout.group(name, cell) != "registers":
            continue
        if f"{name}.CLK" not in activity:
            no_clock.append(name)
            continue
        cycles = activity[f"{name}.CLK"][0] / 2
        output = next((activity[f"{name}.{pin}"][0] for pin in OUTPUT_PINS if f"{name}.{pin}" in activity), 0.0)
        data = activity.get(f"{name}.D", (0.0, 0.0))[0]
        registers.append((name, cell, cycles, min(output, cycles), data, internal, total))
    if no_clock:
        failures.append(f"{len(no_clock)} registers without clock pin activity: {', '.join(no_clock[:3])}")
    if not registers:
        return finish(failures + ["no register found"])

    # CLOCK PIN ENERGY
    # A register whose D and output never toggle spends its internal power on
    # the clock pin alone. The mean over those gives each master's energy per
    # clocked cycle. A master with no such register takes its least internal
    # power per cycle, which bounds it from above.
    held = defaultdict(list)
    least = {}
    for name, cell, cycles, changes, data, internal, total in registers:
        if cycles <= 0:
            continue
        if changes == 0 and data == 0:
            held[cell].append(internal / cycles)
        least[cell] = min(least.get(cell, float("inf")), internal / cycles)
    energy = {cell: sum(held[cell]) / len(held[cell]) if held[cell] else least[cell] for cell in least}
    bounded = sorted(cell for cell in least if not held[cell])

    # BY UNIT
    units = defaultdict(lambda: {"registers": 0, "cycles": 0.0, "hold": 0.0, "clock_w": 0.0, "hold_w": 0.0,
                                 "power_w": 0.0, "gates": Counter()})
    for name, cell, cycles, changes, data, internal, total in registers:
        unit = units[unit_of(name, args.depth)]
        # The clock pin energy depends on the register's state, so the mean can
        # exceed what one register spends.
        clock_w = min(energy.get(cell, 0.0) * cycles, internal)
        unit["registers"] += 1
        unit["cycles"] += cycles
        unit["hold"] += cycles - changes
        unit["clock_w"] += clock_w
        unit["hold_w"] += clock_w * (cycles - changes) / cycles if cycles else 0.0
        unit["power_w"] += total
        unit["gates"][clock_source(layout, name, "CLK")[0]] += 1

    say("Clock gating coverage of the registers on the workload")
    say(f"activity  {args.activity}")
    say(f"table     {args.table}")
    say(f"{args.clock} runs {clock_rate / 1e6:.1f} M cycles per second (port toggles / 2). A register's clocked cycles "
        "are its CLK toggles / 2, its changing cycles at most its output toggles, and it holds in the rest.")
    say("Clock pin energy per clocked cycle, from the internal power of registers that neither change nor see D "
        "toggle:")
    for cell in sorted(energy, key=lambda cell: -len(held[cell])):
        source = f"{len(held[cell])} held registers" if held[cell] else "least of its registers, an upper bound"
        say(f"  {cell:26} {energy[cell] * 1e15:6.3f} fJ ({source})")
    say()

    heading = (f"{'unit':34} {'regs':>5} {'clocked':>8} {'holding':>8} {'reg mW':>7} {'clk pin':>8} "
               f"{'holding':>8}  clock source")
    say(heading)
    say(f"{'':34} {'':>5} {'share':>8} {'share':>8} {'':>7} {'mW':>8} {'mW':>8}")
    totals = {"registers": 0, "cycles": 0.0, "hold": 0.0, "clock_w": 0.0, "hold_w": 0.0, "power_w": 0.0}
    ordered = sorted(units, key=lambda unit: -units[unit]["hold_w"])
    for unit in ordered:
        entry = units[unit]
        for key in totals:
            totals[key] += entry[key]
        clocked = entry["cycles"] / (entry["registers"] * clock_rate)
        holding = entry["hold"] / entry["cycles"] if entry["cycles"] else 0.0
        gates = entry["gates"].most_common()
        source = gates[0][0] + (f" (+{len(gates) - 1} more)" if len(gates) > 1 else "")
        say(f"{unit:34} {entry['registers']:5d} {100 * clocked:7.1f}% {100 * holding:7.1f}% {1e3 * entry['power_w']:7.3f} "
            f"{1e3 * entry['clock_w']:8.3f} {1e3 * entry['hold_w']:8.3f}  {source}")
    clocked = totals["cycles"] / (totals["registers"] * clock_rate)
    holding = totals["hold"] / totals["cycles"]
    say(f"{'total':34} {totals['registers']:5d} {100 * clocked:7.1f}% {100 * holding:7.1f}% "
        f"{1e3 * totals['power_w']:7.3f} {1e3 * totals['clock_w']:8.3f} {1e3 * totals['hold_w']:8.3f}")
    say()

    worth = [unit for unit in ordered if 1e3 * units[unit]["hold_w"] > args.meaningful_mw]
    say(f"Units that spend more than {args.meaningful_mw:g} mW clocking registers that hold: "
        + (", ".join(f"{unit} ({1e3 * units[unit]['hold_w']:.2f} mW)" for unit in worth) or "none"))
    say()

    # SRAM CLOCK PINS
    say("SRAM clock pins, against the share of cycles in which ce_in is high")
    say(f"{'macro':34} {'clocked':>8} {'ce_in':>7} {'internal':>9} {'per edge':>9}  clock source")
    say(f"{'':34} {'share':>8} {'duty':>7} {'mW':>9} {'pJ':>9}")
    idle_w = 0.0
    internal_w = 0.0
    for name, cell, internal, switching, leakage, total in rows:
        if cell != args.sram:
            continue
        edges = activity.get(f"{name}.clk", (0.0, 0.0))[0]
        duty = activity.get(f"{name}.ce_in", (0.0, 0.0))[1]
        internal_w += internal
        idle_w += internal * (1 - duty)
        per_edge = internal / edges * 1e12 if edges else 0.0
        say(f"{name:34} {100 * edges / 2 / clock_rate:7.1f}% {100 * duty:6.1f}% {1e3 * internal:9.3f} {per_edge:9.3f}  "
            f"{clock_source(layout, name, 'clk')[0]}")
    say(f"{'total':34} {'':8} {'':7} {1e3 * internal_w:9.3f}, of which {1e3 * idle_w:.3f} mW in cycles with ce_in low")
    say()
    if bounded:
        say(f"Masters with an upper-bound energy: {', '.join(bounded)}")
    return finish(failures)


if __name__ == "__main__":
    sys.exit(main())

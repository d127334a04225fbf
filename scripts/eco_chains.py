#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import scan_shift  # noqa: E402

LINE = re.compile(r"^chain (\d+) length (\d+) inverted ([01]) lockup ([01])$")


def main():
    parser = argparse.ArgumentParser(description="Scan chain file of a layout whose chains an ECO has changed.")
    parser.add_argument("base_chains", help="chain file of the layout before the ECO")
    parser.add_argument("netlist", help="netlist after the ECO")
    parser.add_argument("output")
    arguments = parser.parse_args()

    header = []
    base = {}
    for number, line in enumerate(Path(arguments.base_chains).read_text().splitlines(), 1):
        if line.startswith("#"):
            header.append(line)
            continue
        found = LINE.match(line)
        if not found:
            sys.exit(f"{arguments.base_chains}:{number}: cannot read: {line}")
        base[int(found.group(1))] = tuple(int(value) for value in found.group(2, 3, 4))
    if sorted(base) != list(range(scan_shift.CHAINS)):
        sys.exit(f"{arguments.base_chains}: lists chains {sorted(base)}")

    # Every flop of a chain passes on its QN, and the ECO adds no inverter to
    # a scan path, so each flop more or less turns the chain's inversion over.
    instances = scan_shift.read_instances(Path(arguments.netlist).read_text())
    loads = scan_shift.net_loads(instances)
    lines = list(header)
    lengths = []
    for chain in range(scan_shift.CHAINS):
        length, inverted, lockup = base[chain]
        traced = len(scan_shift.trace_chain(loads, f"scan_in[{chain}]"))
        inverted ^= (traced - length) & 1
        lines.append(f"chain {chain} length {traced} inverted {inverted} lockup {lockup}")
        lengths.append(traced)
        if traced != length:
            print(f"chain {chain}: {length} flops before, {traced} after")
    if max(lengths) - min(lengths) > 1:
        sys.exit(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than one flop")
    Path(arguments.output).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()

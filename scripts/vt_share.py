#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

LIMIT_PERCENT = 25.0
VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")
VT_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}

# Physical cells that carry no logic and are left out of the count
PHYSICAL = (("tap", re.compile(r"^TAPCELL")),
            ("fill", re.compile(r"^FILLER")),
            ("decap", re.compile(r"^DECAP")))

NETLIST_CELL = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
NETLIST_KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


class Unparsed(Exception):
    pass


def def_masters(path):
    masters = []
    expected = None
    inside = False
    pending = ""
    for number, line in enumerate(path.read_text().splitlines(), 1):
        stripped = line.strip()
        if not inside:
            match = re.match(r"^COMPONENTS\s+(\d+)\s*;", stripped)
            if match:
                expected = int(match.group(1))
                inside = True
            continue
        if stripped.startswith("END COMPONENTS"):
            break
        pending = f"{pending} {stripped}".strip()
        if not pending.endswith(";"):
            continue
        match = re.match(r"^-\s+(\S+)\s+(\S+)(\s|;|$)", pending)
        if not match:
            raise Unparsed(f"{path}:{number}: {pending[:80]}")
        masters.append(match.group(2))
        pending = ""
    if expected is None:
        raise Unparsed(f"{path}: no COMPONENTS section")
    if len(masters) != expected:
        raise Unparsed(f"{path}: COMPONENTS says {expected}, found {len(masters)}")
    return masters


def netlist_masters(path):
    masters = []
    for line in path.read_text().splitlines():
        match = NETLIST_CELL.match(line)
        if match and match.group(1) not in NETLIST_KEYWORDS:
            masters.append(match.group(1))
    if not masters:
        raise Unparsed(f"{path}: no cell instance found")
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", type=Path, help="placed or routed DEF, or a gate-level Verilog netlist")
    parser.add_argument("--macro", action="append", default=[], help="master name of a hard macro")
    parser.add_argument("--report", type=Path, required=True)
    args = parser.parse_args()

    lines = []

    def say(text=""):
        print(text)
        lines.append(text)

    def finish(passed):
        say(f"result: {'PASS' if passed else 'FAIL'}")
        args.report.parent.mkdir(parents=True, exist_ok=True)
        args.report.write_text("\n".join(lines) + "\n")
        return 0 if passed else 1

    if not args.design.is_file():
        say(f"vt share: cannot judge, no design file {args.design}")
        return finish(False)
    try:
        if args.design.suffix == ".def":
            masters = def_masters(args.design)
        else:
            masters = netlist_masters(args.design)
    except Unparsed as problem:
        say(f"vt share: cannot judge, unparsed input {problem}")
        return finish(False)

    # COUNT
    vt_count = Counter()
    left_out = Counter()
    unknown = Counter()
    for master in masters:
        if master in args.macro:
            left_out["macro"] += 1
            continue
        kind = next((name for name, pattern in PHYSICAL if pattern.match(master)), None)
        if kind:
            left_out[kind] += 1
            continue
        match = VT_SUFFIX.search(master)
        if match:
            vt_count[match.group(1)] += 1
        else:
            unknown[master] += 1

    cells = sum(vt_count.values())
    say("Threshold voltage mix of the standard cells")
    say(f"design {args.design}")
    say("left out: " + ", ".join(f"{left_out[kind]} {kind}" for kind in ("macro", "tap", "fill", "decap")))
    say()
    say(f"{'Vt':6} {'cells':>8} {'share':>8}")
    for suffix in ("L", "R", "SL"):
        share = 100.0 * vt_count[suffix] / cells if cells else 0.0
        say(f"{VT_NAMES[suffix]:6} {vt_count[suffix]:8d} {share:7.2f}%")
    say(f"{'total':6} {cells:8d}")
    say()

    # VERDICT
    failures = []
    for master, count in sorted(unknown.items()):
        failures.append(f"master with no Vt suffix and not a macro: {master} ({count})")
    if cells == 0:
        failures.append("no standard cell found")
    else:
        share = 100.0 * vt_count["SL"] / cells
        if share > LIMIT_PERCENT:
            failures.append(f"SLVT share {share:.2f}% over {LIMIT_PERCENT:.0f}%")
        else:
            say(f"SLVT share {share:.2f}%, limit {LIMIT_PERCENT:.0f}%")
    for failure in failures:
        say(f"FAIL {failure}")
    return finish(not failures)


if __name__ == "__main__":
    sys.exit(main())

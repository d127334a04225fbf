#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")
ROUTE_KEYWORDS = {"ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"}


class Unparsed(Exception):
    pass


# The NETS section, one statement a net: its text from the first routing
# keyword on, so that two layouts compare net by net.
def read_nets(path):
    nets = {}
    units = None
    with open(path) as design:
        inside = False
        statement = []
        for line in design:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                inside = False
                continue
            if not inside:
                continue
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                text = " ".join(statement)
                statement = []
                found = re.match(r"^-\s+(\S+)", text)
                if not found:
                    raise Unparsed(f"{path}: net statement without a name: {text[:80]}")
                nets[found.group(1)] = text
    if units is None:
        raise Unparsed(f"{path}: no UNITS DISTANCE MICRONS")
    if not nets:
        raise Unparsed(f"{path}: no NETS section")
    return nets, units


def routing(text):
    start = min((text.find(f"+ {word} ") for word in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
                 if f"+ {word} " in text), default=-1)
    return "" if start < 0 else text[start:]


# Wire length by layer in database units, and vias by name
def measure(text):
    wire = Counter()
    vias = Counter()
    for path in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\s|\bNEW\s", routing(text))[1:]:
        words = path.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            raise Unparsed(f"empty routing path in: {text[:80]}")
        layer = words[0]
        last = None
        index = 1
        while index < len(words):
            word = words[index]
            if word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                if len(values) not in (2, 3):
                    raise Unparsed(f"bad point {values} in: {text[:80]}")
                x = last[0] if values[0] == "*" and last else values[0]
                y = last[1] if values[1] == "*" and last else values[1]
                if x == "*" or y == "*":
                    raise Unparsed(f"point with nothing before it in: {text[:80]}")
                point = (int(x), int(y))
                if last is not None:
                    wire[layer] += abs(point[0] - last[0]) + abs(point[1] - last[1])
                last = point
                index = close + 1
            elif word in ("RECT", "VIRTUAL"):
                index = words.index(")", index) + 1
            elif word in ("MASK", "STYLE", "TAPERRULE", "SHAPE"):
                index += 2
            elif word in ("TAPER", ";", "+") or word in ROUTE_KEYWORDS or word == "USE" or word == "SIGNAL":
                index += 1
            else:
                vias[word] += 1
                index += 1
    return wire, vias


def main():
    parser = argparse.ArgumentParser(description="Wire by layer on the nets that an ECO routed again.")
    parser.add_argument("before", help="routed DEF before the ECO")
    parser.add_argument("after", help="routed DEF after the ECO")
    arguments = parser.parse_args()
    try:
        before, units = read_nets(arguments.before)
        after, _ = read_nets(arguments.after)
        changed = sorted(name for name in after if routing(after[name]) != routing(before.get(name, "")))
        removed = sorted(name for name in before if name not in after)
        wire_before, wire_after = Counter(), Counter()
        vias_before, vias_after = Counter(), Counter()
        for name in changed:
            wire, vias = measure(before.get(name, ""))
            wire_before.update(wire)
            vias_before.update(vias)
            wire, vias = measure(after[name])
            wire_after.update(wire)
            vias_after.update(vias)
    except (Unparsed, ValueError) as error:
        print(f"FAIL cannot read: {error}")
        return 1

    print(f"nets routed again: {len(changed)} (new {sum(1 for name in changed if name not in before)}, "
          f"removed {len(removed)})")
    for name in changed:
        print(f"  {name}")
    print()
    print(f"{'layer':6s} {'before um':>10s} {'after um':>10s} {'added um':>10s}")
    for layer in sorted(set(wire_before) | set(wire_after), key=lambda name: (len(name), name)):
        print(f"{layer:6s} {wire_before[layer] / units:10.2f} {wire_after[layer] / units:10.2f} "
              f"{(wire_after[layer] - wire_before[layer]) / units:10.2f}")
    total_before = sum(wire_before.values()) / units
    total_after = sum(wire_after.values()) / units
    print(f"{'total':6s} {total_before:10.2f} {total_after:10.2f} {total_after - total_before:10.2f}")
    print()
    print(f"{'via':24s} {'before':>7s} {'after':>7s}")
    for via in sorted(set(vias_before) | set(vias_after)):
        print(f"{via:24s} {vias_before[via]:7d} {vias_after[via]:7d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

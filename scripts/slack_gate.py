import re
import sys

FIGURES = {
    "setup WNS at SS": "flow_setup_slack",
    "hold WNS at FF": "flow_hold_slack",
}


def pending_keys(path):
    keys = set()
    try:
        lines = open(path).read().splitlines()
    except FileNotFoundError:
        return keys
    for line in lines:
        words = line.split()
        if words and not words[0].startswith("#"):
            keys.add(words[0])
    return keys


def main():
    summary, pending = sys.argv[1], sys.argv[2]
    text = open(summary).read()
    keys = pending_keys(pending)
    found = 0
    failed = 0
    for label, key in FIGURES.items():
        match = re.search(rf"^{re.escape(label)}\s+(-?[0-9.]+)\s*ps\s*$", text, re.M)
        if not match:
            continue
        found += 1
        slack = float(match.group(1))
        if slack >= 0:
            print(f"PASS {label} {slack} ps")
        elif key in keys:
            print(f"OPEN {label} {slack} ps, listed as {key}")
        else:
            print(f"FAIL {label} {slack} ps, not listed in {pending}")
            failed += 1
    if found == 0:
        print(f"FAIL no slack figure found in {summary}")
        return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

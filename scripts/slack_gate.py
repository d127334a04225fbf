import argparse
import re
import sys

# Summary line, pending key, unit; a figure passes at zero or above for
# slack, and at zero for counts.
SLACK = {
    "setup WNS at SS": "flow_setup_slack",
    "hold WNS at FF": "flow_hold_slack",
}
COUNTS = {
    "router DRC violations": "flow_router_drc",
    "unrouted nets": "flow_unrouted_nets",
    "open supply pins": "flow_supply_pins",
    "global route overflow": "flow_grt_overflow",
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
    parser = argparse.ArgumentParser()
    parser.add_argument("summary")
    parser.add_argument("pending")
    parser.add_argument("--routed", action="store_true", help="require the routed figures too")
    args = parser.parse_args()

    text = open(args.summary).read()
    keys = pending_keys(args.pending)
    required = ["setup WNS at SS"]
    if args.routed:
        required += ["hold WNS at FF", *COUNTS]

    failed = 0
    for label in required:
        if label in SLACK:
            match = re.search(rf"^{re.escape(label)}\s+(-?[0-9.]+)\s*ps\s*$", text, re.M)
        else:
            match = re.search(rf"^{re.escape(label)}\s+([0-9]+)\s*$", text, re.M)
        if not match:
            print(f"FAIL {label}: no figure in {args.summary}")
            failed += 1
            continue
        value = float(match.group(1))
        key = SLACK.get(label) or COUNTS[label]
        good = value >= 0 if label in SLACK else value == 0
        if good:
            print(f"PASS {label} {match.group(1)}")
        elif key in keys:
            print(f"OPEN {label} {match.group(1)}, listed as {key}")
        else:
            print(f"FAIL {label} {match.group(1)}, not listed in {args.pending}")
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

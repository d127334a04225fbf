import re
import subprocess
import sys

# Run one of the project's own checks and accept its failures only where
# signoff/pending lists them: each 'FAIL <item> ...' line needs the row
# PREFIX_<item>. A check that prints no verdict at all fails here.


def pending_keys(path):
    keys = set()
    for line in open(path).read().splitlines():
        words = line.split()
        if words and not words[0].startswith("#"):
            keys.add(words[0])
    return keys


def main():
    prefix, pending = sys.argv[1], sys.argv[2]
    command = sys.argv[3:]
    run = subprocess.run(command, capture_output=True, text=True)
    output = run.stdout + run.stderr
    print(output[-4000:])
    verdicts = re.findall(r"^(PASS|FAIL) (\S+)", output, re.M)
    if not verdicts:
        print(f"FAIL {prefix}: no verdict in the output (exit {run.returncode})")
        return 1
    keys = pending_keys(pending)
    unlisted = []
    for verdict, item in verdicts:
        key = prefix + "_" + re.sub(r"[^a-z0-9]+", "_", item.lower()).strip("_")
        if verdict == "FAIL":
            if key in keys:
                print(f"OPEN {key}: listed in {pending}")
            else:
                unlisted.append(key)
    if run.returncode != 0 and not any(v == "FAIL" for v, _ in verdicts):
        print(f"FAIL {prefix}: exit {run.returncode} with no failed item")
        return 1
    for key in unlisted:
        print(f"FAIL {key}: not listed in {pending}")
    return 1 if unlisted else 0


if __name__ == "__main__":
    sys.exit(main())

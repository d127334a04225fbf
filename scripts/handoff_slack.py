import sys
from pathlib import Path

TOLERANCE = 1.0  # ps


def read_table(path):
    rows = {}
    for line in Path(path).read_text().splitlines():
        kind, name, value = line.split("\t")
        rows[(kind, name)] = None if value == "none" else float(value)
    return rows


# Each prefix MODE_CORNER names three tables: the layout with the source
# constraints (.source.tsv), the layout with the hand-off SDC (.handoff.tsv),
# and the hand-off netlist and SPEF with the hand-off SDC (.netlist.tsv).
def main(prefixes):
    failures = []
    print(f"{'mode':6} {'corner':6} {'check':6} {'source':>9} {'hand-off':>9} {'netlist':>9}  ports exact / pessimistic")
    for prefix in prefixes:
        mode, corner = Path(prefix).name.split("_")
        source = read_table(f"{prefix}.source.tsv")
        handoff = read_table(f"{prefix}.handoff.tsv")
        netlist = read_table(f"{prefix}.netlist.tsv")
        (side,) = [name for kind, name in source if kind == "worst"]
        check = "setup" if side == "max" else "hold"
        worst = [table[("worst", side)] for table in (source, handoff, netlist)]

        exact = pessimistic = 0
        for key, reference in source.items():
            kind, name = key
            if kind == "worst":
                continue
            if key not in handoff or (reference is None) != (handoff[key] is None):
                failures.append(f"{mode} {corner}: {name} is timed with one SDC only")
                continue
            if reference is None:
                continue
            difference = handoff[key] - reference
            # A plain output delay cannot carry the reconvergence credit of the
            # clock path that a launching register shares with the reference
            # register below the root, so an output may read more pessimistic.
            if abs(difference) <= TOLERANCE:
                exact += 1
            elif kind == "output" and difference < 0:
                pessimistic += 1
            else:
                failures.append(f"{mode} {corner}: {check} slack at {kind} {name} is {handoff[key]:.3f} ps "
                                f"with the hand-off SDC, {reference:.3f} ps with the source")
        if len(handoff) != len(source):
            failures.append(f"{mode} {corner}: the two layout tables list different ports")

        for label, value in (("hand-off", worst[1]), ("netlist", worst[2])):
            if value is None or worst[0] is None or abs(value - worst[0]) > TOLERANCE:
                failures.append(f"{mode} {corner}: worst {check} slack {value} ps on the {label} run, "
                                f"{worst[0]} ps on the layout with the source constraints")
        print(f"{mode:6} {corner:6} {check:6} {worst[0]:9.3f} {worst[1]:9.3f} {worst[2]:9.3f}  {exact} / {pessimistic}")

    for failure in failures:
        print("FAIL " + failure)
    if failures:
        return 1
    print(f"PASS hand-off SDC: worst slack within {TOLERANCE:g} ps of the source constraints in every mode")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

import argparse
import re
import sys
from pathlib import Path

# TOLERANCES
# A view's port slack less sign-off's, in ps, is at most the first number and
# at least minus the second. The hand-off SDC is timed on sign-off's own
# parasitics and its port delays count from sign-off's own reference
# registers, so only the timers differ: the layout program's slowest-condition
# arcs on complex cells, up to 11.1 ps pessimistic on fb (OA332x1 A1 to Y reads
# 76.4 ps against sign-off's 65.1). A Liberty view has a lumped clock pin,
# which the SDC's BUFx4 driving cell reaches 7.0 ps later at SS than the
# routed net, so the views read input setup and output hold up to 8.2 ps
# optimistic on fb.
BOUNDS = {
    "handoff": (2.0, 15.0),
    "netlist": (2.0, 15.0),
    "views": (9.0, 15.0),
}
SOURCE_TOLERANCE = 1.0  # ps, inputs of the hand-off SDC against the source constraints, in one timer
CORNERS = {"slow": ("SS", "max", "setup"), "fast": ("FF", "min", "hold")}
# source and resolved: the source constraints and the hand-off SDC, timed in
# the open tool in which the SDC's values were resolved; handoff and netlist:
# the hand-off SDC in the layout program; views: the Liberty views.
KINDS = ("source", "resolved", "handoff", "netlist", "views")


class Unreadable(Exception):
    pass


def read_table(path):
    """{(kind, name): (slack or None, far end)} from a table of flow/sdc_slack.tcl."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    rows = {}
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) != 4 or fields[0] not in ("worst", "input", "output"):
            raise Unreadable(f"{path}:{number}: not a slack row: {line!r}")
        kind, name, value, end = fields
        try:
            slack = None if value == "none" else float(value)
        except ValueError:
            raise Unreadable(f"{path}:{number}: slack {value!r} is not a number")
        if (kind, name) in rows:
            raise Unreadable(f"{path}:{number}: {kind} {name} is listed twice")
        rows[(kind, name)] = (slack, end)
    if not any(kind == "worst" for kind, _ in rows):
        raise Unreadable(f"{path}: no worst slack")
    return rows


class Signoff:
    """One side of a sign-off timing session: ports, and the worst path into each endpoint."""

    def __init__(self, path, side):
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            raise Unreadable(f"cannot read sign-off's report {path}: {error.strerror}")
        if not lines or lines[-1] != "end":
            raise Unreadable(f"{path}: the session did not finish (no end line)")
        self.ports = {}
        self.ends = {}
        self.starts = {}
        self.worst = None
        for number, line in enumerate(lines, 1):
            fields = line.split("\t")
            try:
                if fields[0] == "port":
                    name, direction, _, constant, clock = fields[1:6]
                    self.ports[name] = (direction, constant == "1", clock == "1")
                elif fields[0] == "worst" and fields[1] == side:
                    self.worst = float(fields[2]) * 1000
                elif fields[0] == "slack" and fields[1] == side:
                    role, _, value, end, start = fields[2:7]
                    slack = float(value) * 1000
                    if end not in self.ends or slack < self.ends[end][0]:
                        self.ends[end] = (slack, start, role)
                    self.starts[start] = min(slack, self.starts.get(start, slack))
            except (ValueError, IndexError):
                raise Unreadable(f"{path}:{number}: cannot parse {line!r}")
        if not self.ports or not self.ends or self.worst is None:
            raise Unreadable(f"{path}: no ports, endpoint slacks or worst slack found")


def latency_free_ports(sdc_path):
    """Inputs that a hand-off SDC bounds by set_max_delay -ignore_clock_latency."""
    try:
        text = Path(sdc_path).read_text()
    except OSError as error:
        raise Unreadable(f"cannot read {sdc_path}: {error.strerror}")
    ports = set()
    for line in text.splitlines():
        if line.startswith("set_max_delay") and "-ignore_clock_latency" in line:
            match = re.search(r"-from \[get_ports \{([^}]*)\}\]", line)
            if match:
                ports.update(match.group(1).split())
    return ports


# A port's verdict against sign-off. An output is sign-off's own endpoint, so
# it is compared directly. Sign-off lists only the worst path into each
# endpoint, so an input is compared through the endpoint of its own worst path
# in the hand-off table: exactly where sign-off's worst path into that
# endpoint starts at the input, and otherwise between two bounds. Sign-off's
# slack there is the least of every path into it, so the input may not read
# more than the pessimism bound below it. Any path that sign-off lists from
# the input is at least the input's worst, so the input may not read more than
# the tolerance above the least of them.
def judge(kind, direction, name, ours, end, signoff):
    optimism, pessimism = BOUNDS[kind]
    if direction == "output":
        reference = signoff.ends.get(name)
        if ours is None or reference is None:
            return ("untimed", None, None) if ours is reference else ("missing", None, None)
        difference = ours - reference[0]
        good = -pessimism <= difference <= optimism
        return ("exact" if good else "outside", reference[0], difference)
    listed = signoff.starts.get(name)
    if ours is None:
        return ("untimed", None, None) if listed is None else ("missing", listed, None)
    if end not in signoff.ends:
        return ("missing", None, None)
    slack, start, _ = signoff.ends[end]
    if start == name:
        difference = ours - slack
        good = -pessimism <= difference <= optimism
        return ("exact" if good else "outside", slack, difference)
    good = ours >= slack - pessimism and (listed is None or ours <= listed + optimism)
    return ("bound" if good else "outside", slack, ours - slack)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off's timing folder, with MODE/SS and MODE/FF")
    parser.add_argument("--view-sdc", help="hand-off SDC that the Liberty views are timed with")
    parser.add_argument("--table", help="file for the table of every port")
    parser.add_argument("tables", nargs="+", help="MODE_CORNER.KIND.tsv tables of flow/sdc_slack.tcl")
    arguments = parser.parse_args()

    failures = []
    runs = {}
    for path in arguments.tables:
        match = re.fullmatch(r"([a-z]+)_(slow|fast)\.([a-z]+)\.tsv", Path(path).name)
        if not match or match.group(3) not in KINDS:
            failures.append(f"{path}: not a MODE_CORNER.KIND.tsv table")
            continue
        mode, corner, kind = match.groups()
        try:
            runs.setdefault((mode, corner), {})[kind] = read_table(path)
        except Unreadable as error:
            failures.append(str(error))
    latency_free = set()
    if arguments.view_sdc:
        try:
            latency_free = latency_free_ports(arguments.view_sdc)
        except Unreadable as error:
            failures.append(str(error))

    summary = []
    rows = []
    for (mode, corner), tables in sorted(runs.items()):
        folder, side, check = CORNERS[corner]
        try:
            signoff = Signoff(Path(arguments.signoff) / mode / folder / "sta.tsv", side)
        except Unreadable as error:
            failures.append(str(error))
            continue
        if "handoff" not in tables:
            failures.append(f"{mode} {corner}: no hand-off table, which gives the inputs' endpoints")
            continue
        handoff = tables["handoff"]
        timed = {name: direction for name, (direction, _, clock) in signoff.ports.items() if not clock}

        # hand-off SDC against the source constraints, in the same timer
        if ("source" in tables) != ("resolved" in tables):
            failures.append(f"{mode} {corner}: a source table needs its resolved table, and the other way round")
        elif "source" in tables:
            source = tables["source"]
            resolved = tables["resolved"]
            if set(source) != set(resolved):
                failures.append(f"{mode} {corner}: the source and resolved tables list different ports")
            spread = []
            for key, (reference, _) in source.items():
                kind, name = key
                value = resolved.get(key, (None, None))[0]
                if kind != "input":
                    if kind == "output" and None not in (reference, value):
                        spread.append(value - reference)
                    continue
                if (reference is None) != (value is None) or (
                        reference is not None and abs(value - reference) > SOURCE_TOLERANCE):
                    failures.append(f"{mode} {corner}: {check} slack at input {name} is {value} ps with the "
                                    f"hand-off SDC, {reference} ps with the source constraints")
            if spread:
                summary.append(f"{mode:6} {corner:5} source   outputs read {round(min(spread), 1) + 0.0:.1f} to {max(spread):.1f} "
                               f"ps more {check} slack with the hand-off SDC than with the source constraints")

        for kind in ("handoff", "netlist", "views"):
            if kind not in tables:
                continue
            table = tables[kind]
            ours = {name: value for (row, name), value in table.items() if row != "worst"}
            for name in sorted(set(ours) - set(timed)):
                failures.append(f"{mode} {corner} {kind}: {name} is not a port in sign-off's report")
            counts = {}
            worst_difference = []
            for name, direction in sorted(timed.items()):
                if name not in ours:
                    failures.append(f"{mode} {corner} {kind}: {name} is missing from the table")
                    continue
                value, end = ours[name]
                if kind == "views" and name in latency_free:
                    verdict, reference, difference = "latency-free", None, None
                else:
                    if kind == "views":
                        end = handoff.get(("input", name), (None, None))[1]
                    verdict, reference, difference = judge(kind, direction, name, value, end, signoff)
                counts[verdict] = counts.get(verdict, 0) + 1
                if verdict in ("exact", "outside") and difference is not None:
                    worst_difference.append(difference)
                rows.append((mode, corner, kind, name, direction, verdict, reference, value, difference))
                if verdict in ("outside", "missing"):
                    failures.append(f"{mode} {corner} {kind}: {check} slack at {direction} {name} is "
                                    f"{'-' if value is None else f'{value:.1f}'} ps, sign-off "
                                    f"{'-' if reference is None else f'{reference:.1f}'} ps ({verdict})")
            if kind != "views":
                value = table[("worst", side)][0]
                optimism, pessimism = BOUNDS[kind]
                if value is None or not -pessimism <= value - signoff.worst <= optimism:
                    failures.append(f"{mode} {corner} {kind}: worst {check} slack {value} ps, "
                                    f"sign-off {signoff.worst:.1f} ps")
            span = f"{min(worst_difference):6.1f} {max(worst_difference):6.1f}" if worst_difference else "     -      -"
            summary.append(f"{mode:6} {corner:5} {kind:8} {span}  "
                           + ", ".join(f"{count} {verdict}" for verdict, count in sorted(counts.items())))

    if arguments.table:
        with open(arguments.table, "w") as out:
            out.write("mode   corner table    port                 dir    verdict      sign-off     view   view-so\n")
            for mode, corner, kind, name, direction, verdict, reference, value, difference in rows:
                def cell(number, width):
                    return "-".rjust(width) if number is None else f"{number:{width}.1f}"
                out.write(f"{mode:6} {corner:6} {kind:8} {name:20} {direction:6} {verdict:12} "
                          f"{cell(reference, 8)} {cell(value, 8)} {cell(difference, 9)}\n")

    print("Port slack of each view less sign-off's where sign-off times the same path, in ps (least, most),")
    print("and the ports by verdict.")
    print("Bounds: " + ", ".join(f"{kind} +{optimism:g} / -{pessimism:g}"
                                 for kind, (optimism, pessimism) in BOUNDS.items()))
    for line in summary:
        print(line)
    for failure in failures:
        print("FAIL " + failure)
    if failures:
        return 1
    print("PASS hand-off views: every port within its bounds of sign-off")
    return 0


if __name__ == "__main__":
    sys.exit(main())

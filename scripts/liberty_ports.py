import argparse
import re
from bisect import bisect_right
from pathlib import Path

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-\[\]$!\']+|[{}():;,]')


def parse_liberty(text):
    """Nested groups as (name, arguments, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def group(name, arguments):
        nonlocal position
        attributes, children = {}, []
        while tokens[position] != "}":
            key = tokens[position]
            position += 1
            if tokens[position] == ":":
                attributes[key] = tokens[position + 1].strip('"')
                position += 3 if tokens[position + 2] == ";" else 2
            elif tokens[position] == "(":
                values = []
                position += 1
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        values.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if tokens[position] == "{":
                    position += 1
                    children.append(group(key, values))
                else:
                    attributes.setdefault(key, values)
                    if tokens[position] == ";":
                        position += 1
        position += 1
        return {"name": name, "arguments": arguments, "attributes": attributes, "children": children}

    while tokens[position] != "{":
        position += 1
    position += 1
    return group("library", [])


def lookup(table, templates, variables):
    """Table value at the given variables, linear between index points; 0 where a variable is not given."""
    template = templates[table["arguments"][0]]
    grid = [[float(value) for value in row.split(",")] for row in table["attributes"]["values"]]
    points = []
    for number in (1, 2):
        if f"variable_{number}" not in template["attributes"]:
            break
        values = table["attributes"].get(f"index_{number}") or template["attributes"][f"index_{number}"]
        index = [float(value) for value in values[0].split(",")]
        value = variables.get(template["attributes"][f"variable_{number}"], 0.0)
        if len(index) == 1:
            points.append((0, 0, 0.0))
            continue
        low = min(max(bisect_right(index, value) - 1, 0), len(index) - 2)
        points.append((low, low + 1, (value - index[low]) / (index[low + 1] - index[low])))
    if len(points) == 1:
        grid = [grid[0]] if len(grid) == 1 else [[row[0] for row in grid]]
        points.insert(0, (0, 0, 0.0))
    (row_low, row_high, row_share), (column_low, column_high, column_share) = points

    def along_row(row):
        return grid[row][column_low] + column_share * (grid[row][column_high] - grid[row][column_low])

    return along_row(row_low) + row_share * (along_row(row_high) - along_row(row_low))


def port_arcs(library_path, load):
    """{port: {timing type, 'early'/'late': value}} for the clocked arcs of every port."""
    library = parse_liberty(Path(library_path).read_text())
    templates = {child["arguments"][0]: child for child in library["children"] if child["name"] == "lu_table_template"}
    cell = next(child for child in library["children"] if child["name"] == "cell")
    arcs = {}
    groups = [child for child in cell["children"] if child["name"] == "pin"]
    for bus in (child for child in cell["children"] if child["name"] == "bus"):
        groups.extend(child for child in bus["children"] if child["name"] == "pin")
    for pin in groups:
        for timing in (child for child in pin["children"] if child["name"] == "timing"):
            kind = timing["attributes"].get("timing_type")
            side = "early" if "sdf_cond" in timing["attributes"] else "late"
            tables = {child["name"]: child for child in timing["children"]}
            if kind in ("setup_rising", "hold_rising"):
                value = max(lookup(tables[name], templates, {}) for name in ("rise_constraint", "fall_constraint")
                            if name in tables)
            elif kind == "rising_edge":
                values = [lookup(tables[name], templates, {"total_output_net_capacitance": load})
                          for name in ("cell_rise", "cell_fall") if name in tables]
                value = max(values) if side == "late" else min(values)
            else:
                continue
            arcs.setdefault(pin["arguments"][0], {})[(kind, side)] = value
    return arcs


def read_load(path):
    """The output load of a hand-off SDC, in fF."""
    loads = re.findall(r"^set_load (\S+)", Path(path).read_text(), re.M)
    return float(loads[-1]) if loads else 0.0


def read_signoff(path):
    """Worst slack in ps of sign-off's listed paths, by side and by input or output port."""
    worst = {}
    if not Path(path).exists():
        return worst
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or len(fields) < 7:
            continue
        key = (fields[1], "output", fields[5]) if "output" in fields[2] else (fields[1], "input", fields[6])
        slack = float(fields[4]) * 1000
        worst[key] = min(slack, worst.get(key, slack))
    return worst


def read_layout(path):
    """Worst slack in ps at each port, from a table of flow/sdc_slack.tcl."""
    slacks = {}
    for line in Path(path).read_text().splitlines():
        kind, name, value, _ = line.split("\t")
        if kind != "worst" and value != "none":
            slacks[name] = float(value)
    return slacks


def shift_arc(library_path, port, timing_type, shift, out_path):
    """A copy of a Liberty view with every value of one port's arcs of one type moved by shift ps."""
    lines = Path(library_path).read_text().split("\n")
    head = re.compile(r'\s*pin\("?' + re.escape(port) + r'"?\)\s*\{')
    inside = found = False
    depth = arc_depth = kind = None
    for index, line in enumerate(lines):
        if not inside and head.match(line):
            inside, depth = True, 0
        if not inside:
            continue
        depth += line.count("{") - line.count("}")
        if re.match(r"\s*timing\s*\(", line):
            arc_depth, kind = depth, None
        if arc_depth is not None:
            match = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
            kind = match.group(1) if match else kind
            if kind == timing_type and ("values" in line or line.lstrip().startswith('"')):
                lines[index] = re.sub(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?",
                                      lambda number: f"{float(number.group()) + shift:g}", line)
                found = True
            if depth < arc_depth:
                arc_depth = None
        if depth <= 0:
            break
    if not found:
        raise SystemExit(f"{library_path}: no {timing_type} arc at pin {port}")
    Path(out_path).write_text("\n".join(lines))


def write_wrapper(library_path, netlist_path):
    """A netlist whose top has the block's ports and holds one instance of the block."""
    library = parse_liberty(Path(library_path).read_text())
    cell = next(child for child in library["children"] if child["name"] == "cell")
    ports = {}
    for child in cell["children"]:
        if child["name"] == "pin":
            ports[child["arguments"][0]] = (child["attributes"]["direction"], "")
        elif child["name"] == "bus":
            bits = [int(pin["arguments"][0].rsplit("[", 1)[1][:-1]) for pin in child["children"] if pin["name"] == "pin"]
            ports[child["arguments"][0]] = (child["attributes"]["direction"], f"[{max(bits)}:{min(bits)}] ")
    name = cell["arguments"][0]
    lines = [f"module {name}_view ({', '.join(ports)});"]
    lines += [f"  {direction} {width}{port};" for port, (direction, width) in ports.items()]
    lines.append(f"  {name} u_block ({', '.join(f'.{port}({port})' for port in ports)});")
    lines.append("endmodule")
    Path(netlist_path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--wrapper", nargs=2, metavar=("LIBERTY", "NETLIST"), help="write the view's netlist and stop")
    parser.add_argument("--shift-arc", nargs=5, metavar=("LIBERTY", "PORT", "TYPE", "PS", "COPY"),
                        help="write a copy of the view with one port's arcs of one type moved, and stop")
    parser.add_argument("--slow")
    parser.add_argument("--fast")
    parser.add_argument("--sdc", help="hand-off SDC of the mode, for the load")
    parser.add_argument("--views", nargs=2, help="slack tables of the Liberty views at SS and FF")
    parser.add_argument("--layout", nargs=2, help="slack tables of the layout at SS and FF")
    parser.add_argument("--signoff", help="sign-off timing folder of the mode")
    parser.add_argument("ports", nargs="*")
    arguments = parser.parse_args()
    if arguments.wrapper:
        write_wrapper(*arguments.wrapper)
        return
    if arguments.shift_arc:
        library, port, timing_type, shift, copy = arguments.shift_arc
        shift_arc(library, port, timing_type, float(shift), copy)
        return

    load = read_load(arguments.sdc)
    slow = port_arcs(arguments.slow, load)
    fast = port_arcs(arguments.fast, load)
    views_setup, views_hold = (read_layout(path) for path in arguments.views)
    layout_setup, layout_hold = (read_layout(path) for path in arguments.layout)
    setup_signoff = read_signoff(Path(arguments.signoff) / "SS" / "sta.tsv")
    hold_signoff = read_signoff(Path(arguments.signoff) / "FF" / "sta.tsv")

    # A bus is shown by its bit 0 and by the bit with the least setup slack at sign-off.
    rows = []
    for name in arguments.ports:
        bits = sorted((port for port in slow if re.fullmatch(re.escape(name) + r"\[\d+\]", port)),
                      key=lambda port: int(port.rsplit("[", 1)[1][:-1]))
        if not bits:
            rows.append(name)
            continue
        direction = "input" if ("setup_rising", "late") in slow[bits[0]] else "output"
        slacks = {bit: setup_signoff.get(("max", direction, bit)) for bit in bits}
        worst_bit = min((bit for bit in bits if slacks[bit] is not None), key=slacks.get, default=bits[0])
        rows.extend(dict.fromkeys([bits[0], worst_bit]))

    print(f"Functional mode, setup at SS and hold at FF, in ps. Arcs are read at zero input transition and "
          f"{load:g} fF, the late clock-to-output for setup and the early one for hold.")
    print("views: the views timed around the block with the hand-off SDC, its derates and driving cell included.")
    print("layout: the routed layout with the hand-off SDC.")
    print("sign-off: the last whole sign-off run, which lists one path for each endpoint, so that an input "
          "shows its worst path only where that path is the worst into its register.")
    print()
    header = f"{'port':16} {'dir':6} {'setup arc':>9} {'views':>7} {'layout':>7} {'sign-off':>8}   " \
             f"{'hold arc':>8} {'views':>7} {'layout':>7} {'sign-off':>8}"
    print(header)
    print("-" * len(header))
    for port in rows:
        if ("setup_rising", "late") in slow[port]:
            direction = "input"
            setup_arc = slow[port][("setup_rising", "late")]
            hold_arc = fast[port][("hold_rising", "late")]
        else:
            direction = "output"
            setup_arc = slow[port][("rising_edge", "late")]
            hold_arc = fast[port][("rising_edge", "early")]
        setup = [views_setup.get(port), layout_setup.get(port), setup_signoff.get(("max", direction, port))]
        hold = [views_hold.get(port), layout_hold.get(port), hold_signoff.get(("min", direction, port))]

        def cells(values):
            return " ".join("-".rjust(width) if value is None else f"{value:{width}.1f}"
                            for value, width in zip(values, (7, 7, 8)))

        print(f"{port:16} {direction:6} {setup_arc:9.1f} {cells(setup)}   {hold_arc:8.1f} {cells(hold)}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3

import argparse
import ast
import gzip
import re
import sys
from collections import deque
from pathlib import Path

LANES = ("u_core/u_lane0", "u_core/u_lane1")
RESULT_REGISTER = r"u_add\.y\[(\d+)\]"
TAG_REGISTER = r"tag_pipe\[0\]\[(\d+)\]"
WORD_BITS = 128
ELEMENT_BITS = 64


class Unparsed(Exception):
    pass


# LIBERTY
# Pin directions and the kind of each cell: register (ff or latch group),
# clock gate, or combinational.
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        starts = [(match.start(), match.group(1))
                  for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            if "clock_gating_integrated_cell" in body:
                kind = "gate"
            elif re.search(r"\b(ff|latch|ff_bank|latch_bank)\s*\(", body):
                kind = "register"
            else:
                kind = "logic"
            pins = {}
            groups = list(re.finditer(r'\b(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body))
            for number, group in enumerate(groups):
                stop = groups[number + 1].start() if number + 1 < len(groups) else len(body)
                direction = re.search(r'\bdirection\s*:\s*"?(\w+)', body[group.end():stop])
                if direction:
                    pins[re.sub(r"\[.*$", "", group.group(2))] = direction.group(1)
            cells[name] = (kind, pins)
    return cells


# NETLIST
# A flat gate-level Verilog module: declarations, assigns of plain nets and
# cell instances with named connections.
TOKEN = re.compile(r"\\\S+|\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*(?::\s*\d+\s*)?\])?|[{},]")


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("/", ".")


class Netlist:
    def __init__(self, path):
        self.ids = {}
        self.widths = {}
        self.instances = []
        text = path.read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        for statement in self.statements(text):
            self.parse(statement)

    @staticmethod
    def statements(text):
        current = []
        for token in re.split(r"(\\\S+|;)", text):
            if token == ";":
                yield "".join(current).strip()
                current = []
            else:
                current.append(token)
        tail = "".join(current).strip()
        if tail and tail != "endmodule":
            raise Unparsed(f"text after the last statement: {tail[:80]}")

    def net(self, name):
        if name not in self.ids:
            self.ids[name] = len(self.ids)
        return self.ids[name]

    def bits(self, expression):
        result = []
        for token in TOKEN.findall(expression):
            if token in "{},":
                continue
            literal = re.match(r"(\d+)'", token)
            if literal:
                result.extend([None] * int(literal.group(1)))
                continue
            match = re.match(r"^(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?$", token)
            if not match:
                raise Unparsed(f"connection {expression[:80]}")
            name, high, low = plain(match.group(1)), match.group(2), match.group(3)
            if high is None and name in self.widths:
                high, low = self.widths[name]
            if high is None:
                result.append(name)
            elif low is None:
                result.append(f"{name}[{high}]")
            else:
                high, low = int(high), int(low)
                step = -1 if high >= low else 1
                result.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
        leftover = TOKEN.sub("", expression).strip()
        if leftover:
            raise Unparsed(f"connection {expression[:80]}")
        return result

    def parse(self, statement):
        if not statement:
            return
        head = statement.split(None, 1)[0]
        if head in ("module", "endmodule"):
            if statement.startswith("endmodule") and statement.strip() != "endmodule":
                self.parse(statement[len("endmodule"):].strip())
            return
        if head in ("input", "output", "inout", "wire"):
            match = re.match(r"^\w+\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.+)$", statement, re.S)
            if not match:
                raise Unparsed(statement[:80])
            for name in match.group(3).split(","):
                if match.group(1) is not None:
                    self.widths[plain(name)] = (match.group(1), match.group(2))
            return
        if head == "assign":
            match = re.match(r"^assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if not match:
                raise Unparsed(statement[:80])
            left, right = self.bits(match.group(1)), self.bits(match.group(2))
            if len(left) != len(right):
                raise Unparsed(statement[:80])
            for target, source in zip(left, right):
                if target is not None and source is not None:
                    self.instances.append(("assign", "", {"A": [source], "Y": [target]}))
            return
        match = re.match(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise Unparsed(statement[:80])
        master, name, body = match.group(1), plain(match.group(2)), match.group(3)
        pins = {}
        for connection in re.finditer(r"\.(\w+)\s*\(", body):
            depth = 1
            position = connection.end()
            while depth:
                if position >= len(body):
                    raise Unparsed(f"{name}: {body[:80]}")
                depth += {"(": 1, ")": -1}.get(body[position], 0)
                position += 1
            pins[connection.group(1)] = self.bits(body[connection.end():position - 1])
        self.instances.append((master, name, pins))


# REGISTER GRAPH
# Edges between nets: a cell joins each input to each output at no cost,
# a register joins D to its outputs at the cost of one edge. Clock gates and
# macros join nothing.
def build_graph(netlist, cells, macros):
    edges = {}
    macro_pins = []
    for master, name, pins in netlist.instances:
        if master == "assign":
            kind, directions = "logic", {"A": "input", "Y": "output"}
        elif master in macros:
            macro_pins.append((name, pins))
            continue
        elif master in cells:
            kind, directions = cells[master]
        else:
            raise Unparsed(f"{name}: master {master} is in no Liberty file")
        if kind == "gate":
            continue
        outputs = []
        inputs = []
        for pin, nets in pins.items():
            direction = directions.get(pin)
            if direction is None:
                raise Unparsed(f"{name}: pin {pin} is not in the Liberty view of {master}")
            nets = [netlist.net(net) for net in nets if net is not None]
            if direction == "output":
                outputs.extend(nets)
            elif kind == "logic" or pin == "D":
                inputs.extend(nets)
        cost = 1 if kind == "register" else 0
        for source in inputs:
            edges.setdefault(source, []).extend((target, cost) for target in outputs)
    return edges, macro_pins


def distances(edges, sources):
    distance = {source: 0 for source in sources}
    queue = deque(sources)
    while queue:
        net = queue.popleft()
        for target, cost in edges.get(net, ()):
            candidate = distance[net] + cost
            if candidate < distance.get(target, 1 << 30):
                distance[target] = candidate
                if cost:
                    queue.append(target)
                else:
                    queue.appendleft(target)
    return distance


# RTL AND SPECIFICATION
def localparams(path):
    values = {}
    text = re.sub(r"//[^\n]*", "", path.read_text())
    for name, expression in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", text):
        tree = ast.parse(expression.strip(), mode="eval")
        for node in ast.walk(tree):
            if not isinstance(node, (ast.Expression, ast.BinOp, ast.Add, ast.Sub, ast.Mult,
                                     ast.Constant, ast.Name, ast.Load)):
                raise Unparsed(f"{path}: {name} = {expression.strip()}")
        values[name] = eval(compile(tree, str(path), "eval"), {"__builtins__": {}}, dict(values))
    return values


def specified_latency(path):
    text = path.read_text()
    section = re.search(r"^Lane latency\n~+\n(.*?)(?=^\S[^\n]*\n[~=-]{3,}\n|\Z)", text, re.S | re.M)
    if not section:
        raise Unparsed(f"{path}: no section Lane latency")
    match = re.search(r"The lane latency is (\d+)", section.group(1))
    if not match:
        raise Unparsed(f"{path}: no lane latency in the section Lane latency")
    return int(match.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path, help="flat gate-level netlist of svd_engine")
    parser.add_argument("--liberty", type=Path, action="append", required=True)
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--rtl", type=Path, default=Path("rtl"))
    parser.add_argument("--spec", type=Path, default=Path("doc/specification.rst"))
    parser.add_argument("--report", type=Path, required=True)
    args = parser.parse_args()

    lines = []

    def say(text=""):
        print(text)
        lines.append(text)

    def finish(failures):
        for failure in failures:
            say(f"FAIL {failure}")
        say(f"result: {'FAIL' if failures else 'PASS'}")
        args.report.parent.mkdir(parents=True, exist_ok=True)
        args.report.write_text("\n".join(lines) + "\n")
        return 1 if failures else 0

    say("Lane latency in core_clk edges, from the read of a word's first row to the write of the word")
    say(f"netlist {args.netlist}")
    inputs = [args.netlist, args.spec, args.rtl / "svd_lane.sv", args.rtl / "svd_core.sv", *args.liberty]
    missing = [str(path) for path in inputs if not path.is_file()]
    if missing:
        return finish([f"cannot judge, missing {', '.join(missing)}"])
    try:
        target = specified_latency(args.spec)
        lane_rtl = localparams(args.rtl / "svd_lane.sv")
        core_rtl = localparams(args.rtl / "svd_core.sv")
        cells = read_liberty(args.liberty)
        netlist = Netlist(args.netlist)
        edges, macro_pins = build_graph(netlist, cells, set(args.macro))
    except (Unparsed, KeyError, SyntaxError, NameError) as problem:
        return finish([f"cannot judge, unparsed input: {problem}"])

    failures = []

    # RTL PARAMETERS
    needed = {"svd_lane": ("MUL_STAGES", "ADD_STAGES", "LATENCY"), "svd_core": ("LANE_LATENCY", "WORD_LATENCY")}
    for module, values in (("svd_lane", lane_rtl), ("svd_core", core_rtl)):
        for name in needed[module]:
            if name not in values:
                failures.append(f"cannot judge, no localparam {name} in {module}")
    if failures:
        return finish(failures)
    say(f"specification, section Lane latency: {target}")
    say(f"svd_lane: MUL_STAGES {lane_rtl['MUL_STAGES']} + ADD_STAGES {lane_rtl['ADD_STAGES']}"
        f" = LATENCY {lane_rtl['LATENCY']}")
    say(f"svd_core: LANE_LATENCY {core_rtl['LANE_LATENCY']}, WORD_LATENCY {core_rtl['WORD_LATENCY']}")
    if lane_rtl["LATENCY"] != lane_rtl["MUL_STAGES"] + lane_rtl["ADD_STAGES"]:
        failures.append("svd_lane LATENCY is not MUL_STAGES + ADD_STAGES")
    if lane_rtl["LATENCY"] != core_rtl["LANE_LATENCY"]:
        failures.append(f"svd_lane LATENCY {lane_rtl['LATENCY']} differs from svd_core LANE_LATENCY"
                        f" {core_rtl['LANE_LATENCY']}")
    if core_rtl["WORD_LATENCY"] != target:
        failures.append(f"svd_core WORD_LATENCY {core_rtl['WORD_LATENCY']} differs from the specified {target}")

    # MACRO PINS
    read_nets = []
    write_nets = {}
    enable_nets = {}
    unusable = []
    for name, pins in macro_pins:
        data_in = pins.get("wd_in", [])
        if not pins.get("rd_out") or len(data_in) != WORD_BITS or len(pins.get("we_in", [])) != 1:
            unusable.append(f"cannot judge, macro {name} lacks rd_out, a {WORD_BITS}-bit wd_in or we_in")
            continue
        read_nets.extend(netlist.net(net) for net in pins["rd_out"] if net is not None)
        # wd_in is listed from bit 127 down
        write_nets[name] = [None if net is None else netlist.net(net) for net in reversed(data_in)]
        enable_nets[name] = netlist.net(pins["we_in"][0])
    if not macro_pins:
        unusable.append(f"cannot judge, no macro {' or '.join(args.macro) or '(none given)'} in the netlist")
    if unusable:
        return finish(failures + unusable)
    from_read = distances(edges, read_nets)

    # REGISTER CHAINS OF EACH LANE
    unreachable = 1 << 30
    say()
    say(f"{'lane':16} {'read to result':>15} {'result to write':>16} {'tag to enable':>14}"
        f" {'row 2k':>7} {'row 2k+1':>9}")
    measured = {}
    for lane in LANES:
        prefix = re.escape(plain(lane)) + r"\."
        results = {}
        tags = {}
        for master, name, pins in netlist.instances:
            result = re.match(prefix + RESULT_REGISTER + r"(\$.*)?$", name)
            tag = re.match(prefix + TAG_REGISTER + r"(\$.*)?$", name)
            if not (result or tag):
                continue
            if master not in cells or cells[master][0] != "register":
                failures.append(f"{name} is not a register ({master})")
                continue
            outputs = [netlist.net(net) for pin, nets in pins.items()
                       if cells[master][1].get(pin) == "output" for net in nets if net is not None]
            (results if result else tags).setdefault(int((result or tag).group(1)), []).extend(outputs)
        if len(results) != ELEMENT_BITS or not tags:
            failures.append(f"cannot judge {lane}: found {len(results)} result and {len(tags)} tag registers")
            continue

        read_depth = {min(from_read.get(net, unreachable) for net in nets) for nets in results.values()}
        from_result = distances(edges, [net for nets in results.values() for net in nets])
        low_depth = set()
        high_depth = set()
        for nets in write_nets.values():
            for bit, net in enumerate(nets):
                depth = unreachable if net is None else from_result.get(net, unreachable)
                (low_depth if bit < ELEMENT_BITS else high_depth).add(depth)
        from_tag = distances(edges, [net for nets in tags.values() for net in nets])
        tag_depth = {from_tag.get(net, unreachable) + 1 for net in enable_nets.values()}

        depths = {"read to result": read_depth, "result to row 2k write": low_depth,
                  "result to row 2k+1 write": high_depth, "tag to write enable": tag_depth}
        uneven = False
        for what, values in depths.items():
            if unreachable in values or unreachable + 1 in values:
                failures.append(f"{lane}: some {what} path does not exist")
                uneven = True
            elif len(values) != 1:
                failures.append(f"{lane}: {what} differs between bits or macros: {sorted(values)}")
                uneven = True
        if uneven:
            continue
        read, low, high, tag = (next(iter(values)) for values in depths.values())

        # The macro samples the read address one edge before the first
        # register and the write one edge after the last. Row 2k+1 is read
        # one edge after row 2k.
        first_row = read + low + 1
        second_row = 1 + read + high + 1
        measured[lane] = (first_row, second_row)
        say(f"{lane:16} {read:15d} {f'{low}, {high}':>16} {tag:14d} {first_row:7d} {second_row:9d}")
        if read != 1 + lane_rtl["LATENCY"]:
            failures.append(f"{lane}: {read} registers from read to result, the RTL gives"
                            f" operand + LATENCY = {1 + lane_rtl['LATENCY']}")
        for row, value in (("2k", first_row), ("2k+1", second_row)):
            if value != target:
                failures.append(f"{lane}: latency {value} for row {row}, specified {target}")
        if tag != read + high:
            failures.append(f"{lane}: the write enable reaches the macro after {tag} registers,"
                            f" the word after {read + high}")
    say()
    if len(set(measured.values())) > 1:
        failures.append("the lanes differ: " + ", ".join(f"{lane} {value}" for lane, value in measured.items()))
    return finish(failures)


if __name__ == "__main__":
    sys.exit(main())

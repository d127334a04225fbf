#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from collections import defaultdict

import numpy as np

WORDS = 256  # 64 x 256 random vectors
SEED = 20261225


# NETLIST
TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][\w$]*(?:\[\d+\])?|\d+'b[01]|\d+)|(\S)")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text + " "):
        escaped, word, other = match.groups()
        if escaped is not None:
            yield escaped
        elif word is not None:
            yield word
        else:
            yield other


def read_netlist(path):
    """Ports (name -> (direction, width)), and instances [(name, cell, {pin: [nets]})]."""
    with open(path) as handle:
        stream = list(tokens(handle.read()))
    ports = {}
    instances = []
    position = 0

    def take():
        nonlocal position
        position += 1
        return stream[position - 1]

    while position < len(stream):
        word = take()
        if word == "module":
            while take() != ";":
                pass
        elif word in ("input", "output", "inout", "wire"):
            width = 1
            if stream[position] == "[":
                take()
                high = int(take())
                take()
                low = int(take())
                take()
                width = high - low + 1
            names = []
            while True:
                name = take()
                names.append(name)
                if take() == ";":
                    break
            if word != "wire":
                for name in names:
                    ports[name] = (word, width)
        elif word == "assign":
            raise SystemExit(f"{path}: assign statements are not read")
        elif word == "endmodule":
            break
        else:
            cell = word
            name = take()
            if take() != "(":
                raise SystemExit(f"{path}: cannot read instance {name}")
            pins = {}
            while True:
                separator = take()
                if separator == ")":
                    break
                if separator == ",":
                    continue
                pin = take()
                take()
                nets = []
                if stream[position] == "{":
                    take()
                    while True:
                        item = take()
                        if item == "}":
                            break
                        if item != ",":
                            nets.append(item)
                else:
                    item = take()
                    if item != ")":
                        nets.append(item)
                        item = take()
                    continue_close = item
                    if continue_close != ")":
                        raise SystemExit(f"{path}: cannot read pin {pin} of {name}")
                    pins[pin] = nets
                    continue
                if take() != ")":
                    raise SystemExit(f"{path}: cannot read pin {pin} of {name}")
                pins[pin] = nets
            if take() != ";":
                raise SystemExit(f"{path}: no ; after instance {name}")
            instances.append((name, cell, pins))
    return ports, instances


# LIBERTY
def read_liberty(paths):
    """cell -> {"outputs": {pin: function}, "inputs": [pins], "sequential": bool, "clock_gate": bool}"""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = block[: block.index(")")].strip().strip('"')
            entry = {"outputs": {}, "inputs": [], "sequential": False, "clock_gate": False}
            entry["sequential"] = bool(re.search(r"\n\s*(ff|latch|statetable)\s*\(", block))
            entry["clock_gate"] = "clock_gating_integrated_cell" in block
            pin_matches = list(re.finditer(r"\n\s*(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", block))
            for number, pin_match in enumerate(pin_matches):
                pin = pin_match.group(1)
                end = pin_matches[number + 1].start() if number + 1 < len(pin_matches) else len(block)
                body = block[pin_match.end(): end]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", body)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    entry["inputs"].append(pin)
                elif direction.group(1) == "output":
                    function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", body)
                    entry["outputs"][pin] = function.group(1) if function else None
            cells[name] = entry
    return cells


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[^\w\s~&|^()]", expression):
        raise SystemExit(f"cannot read Liberty function {text!r}")
    expression = re.sub(r"\b0\b", "ZERO", expression)
    expression = re.sub(r"\b1\b", "ONES", expression)
    return compile(expression, text, "eval")


# MODEL OF ONE NETLIST
class Design:
    def __init__(self, path, library):
        self.ports, self.instances = read_netlist(path)
        self.library = library
        self.driver = {}
        self.values = {}
        for index, (name, cell, pins) in enumerate(self.instances):
            if cell not in library:
                raise SystemExit(f"{path}: no Liberty cell {cell} for {name}")
            outputs = library[cell]["outputs"]
            for pin, nets in pins.items():
                for bit, net in enumerate(nets):
                    pin_bit = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - bit}]"
                    if pin in outputs:
                        self.driver[net] = (index, pin_bit)

    @staticmethod
    def source_name(instance):
        return instance.split("$")[0]

    def is_register(self, cell):
        entry = self.library[cell]
        return entry["sequential"] and not entry["clock_gate"] and not self.is_macro(cell)

    def is_macro(self, cell):
        return cell.startswith("fakeram")

    def leaf_key(self, net):
        """The shared name of a leaf net, or None when a gate drives it."""
        if net in ("1'b0", "1'b1"):
            return net
        if net not in self.driver:
            base = net.split("[")[0]
            if base in self.ports and self.ports[base][0] == "input":
                return "port " + net
            raise SystemExit(f"net {net} has no driver")
        index, pin = self.driver[net]
        name, cell, _ = self.instances[index]
        entry = self.library[cell]
        if self.is_macro(cell):
            return f"macro {name} {pin}"
        if entry["sequential"] or entry["clock_gate"]:
            return f"register {self.source_name(name)} {pin}"
        return None

    def compare_points(self):
        """compare key -> net"""
        points = {}
        for name, cell, pins in self.instances:
            entry = self.library[cell]
            if self.is_macro(cell):
                for pin, nets in pins.items():
                    if pin in entry["outputs"] or pin == "clk":
                        continue
                    for bit, net in enumerate(nets):
                        points[f"macro {name} {pin}[{len(nets) - 1 - bit}]"] = net
            elif entry["sequential"] or entry["clock_gate"]:
                for pin, nets in pins.items():
                    if pin in entry["outputs"] or pin in ("CLK",):
                        continue
                    points[f"register {self.source_name(name)} {pin}"] = nets[0]
        for port, (direction, width) in self.ports.items():
            if direction == "output":
                for bit in range(width):
                    net = port if width == 1 else f"{port}[{bit}]"
                    points[f"port {net}"] = net
        return points

    def value(self, net, leaf_value):
        """The value of a net, evaluated back to its leaves, whose values leaf_value gives by key."""
        values = self.values
        state = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            key = self.leaf_key(current)
            if key is not None:
                values[current] = leaf_value(key)
                stack.pop()
                continue
            index, pin = self.driver[current]
            _, cell, pins = self.instances[index]
            pending = [pins[input_pin][0] for input_pin in self.library[cell]["inputs"]
                       if input_pin in pins and pins[input_pin] and pins[input_pin][0] not in values]
            if state.get(current) == "open" and pending:
                raise SystemExit(f"combinational loop through {current}")
            if pending:
                state[current] = "open"
                stack.extend(pending)
                continue
            self.evaluate(index, values)
            stack.pop()
        return values[net]

    def evaluate(self, index, values):
        name, cell, pins = self.instances[index]
        entry = self.library[cell]
        scope = {"ZERO": np.zeros(WORDS, dtype=np.uint64), "ONES": ~np.zeros(WORDS, dtype=np.uint64)}
        for input_pin in entry["inputs"]:
            if input_pin not in pins or not pins[input_pin]:
                raise SystemExit(f"input {input_pin} of {name} is not connected")
            scope[input_pin] = values[pins[input_pin][0]]
        for pin, nets in pins.items():
            if pin not in entry["outputs"] or not nets:
                continue
            function = entry["outputs"][pin]
            if function is None:
                raise SystemExit(f"{cell}.{pin} has no function")
            if function not in FUNCTIONS:
                FUNCTIONS[function] = compile_function(function)
            values[nets[0]] = eval(FUNCTIONS[function], {}, scope)


FUNCTIONS = {}


# CONES
def cone(design, net):
    """Gates behind net up to its leaves, in an order that sources come first, and the leaf nets."""
    gates = []
    leaves = set()
    seen = set()
    stack = [(net, False)]
    while stack:
        current, expanded = stack.pop()
        if design.leaf_key(current) is not None:
            leaves.add(current)
            continue
        index, _ = design.driver[current]
        if expanded:
            if index not in seen:
                seen.add(index)
                gates.append(index)
            continue
        if index in seen:
            continue
        stack.append((current, True))
        _, cell, pins = design.instances[index]
        for input_pin in design.library[cell]["inputs"]:
            if input_pin in pins and pins[input_pin]:
                stack.append((pins[input_pin][0], False))
    return gates, leaves


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old_netlist")
    parser.add_argument("new_netlist")
    parser.add_argument("output")
    parser.add_argument("--liberty", action="append", required=True)
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    old = Design(arguments.old_netlist, library)
    new = Design(arguments.new_netlist, library)

    # SIMULATION
    # Both netlists run side by side on random values of every input port,
    # register and macro output, paired by name. A compare point (a register's
    # data, clear or set pin, a clock gate's enable, a macro input or an output
    # port) differs when any vector gives it another value.
    generator = np.random.default_rng(SEED)
    drawn = {}

    def leaf_value(key):
        if key == "1'b0":
            return np.zeros(WORDS, dtype=np.uint64)
        if key == "1'b1":
            return ~np.zeros(WORDS, dtype=np.uint64)
        kind = key.split()[0]
        if kind == "register":
            _, register, pin = key.split()
            state = drawn.setdefault("state " + register,
                                     generator.integers(0, 2**63, WORDS, dtype=np.uint64) * 2 + 1)
            return ~state if pin == "QN" else state
        if key not in drawn:
            drawn[key] = generator.integers(0, 2**63, WORDS, dtype=np.uint64) * 2 + 1
        return drawn[key]

    old_points = old.compare_points()
    new_points = new.compare_points()
    missing = sorted(set(old_points) - set(new_points))
    if missing:
        raise SystemExit("compare points of the old netlist missing in the new one: " + ", ".join(missing[:10]))
    changed = []
    for key in sorted(new_points):
        new_value = new.value(new_points[key], leaf_value)
        if key in old_points and np.array_equal(old.value(old_points[key], leaf_value), new_value):
            continue
        changed.append(key)

    # Only register pins may change: the ECO rewires registers, never ports or macros.
    registers = sorted({key.split()[1] for key in changed if key.startswith("register ")})
    others = [key for key in changed if not key.startswith("register ")]
    if others:
        raise SystemExit("compare points other than registers differ: " + ", ".join(others))
    old_registers = {Design.source_name(name) for name, cell, _ in old.instances if old.is_register(cell)}

    # OUTPUT
    # For each register that is new or differs, the gates of its fan-in cone
    # in the new netlist, and the leaves that they read.
    by_source = {Design.source_name(name): (index, name, cell, pins)
                 for index, (name, cell, pins) in enumerate(new.instances) if new.is_register(cell)}
    clock_siblings = defaultdict(list)
    for source, (_, _, cell, pins) in by_source.items():
        if "CLK" in pins:
            clock_siblings[pins["CLK"][0]].append(source)
    lines = ["# generated by flow/eco_cones.py from " + arguments.old_netlist + " and " + arguments.new_netlist]
    copied = {}
    leaves = set()
    for register in registers:
        index, name, cell, pins = by_source[register]
        status = "changed" if register in old_registers else "new"
        lines.append(f"register\t{register}\t{status}\t{name}\t{cell}")
        if status == "new":
            siblings = sorted(other for other in clock_siblings[pins["CLK"][0]]
                              if other != register and other in old_registers)
            if not siblings:
                raise SystemExit(f"new register {register} has no register of the old netlist on its clock net")
            lines.append("clock\t" + register + "\t" + " ".join(siblings))
        for pin, nets in sorted(pins.items()):
            if pin in library[cell]["outputs"] and nets:
                lines.append(f"output\t{register}\t{pin}\t{nets[0]}")
        for pin, nets in sorted(pins.items()):
            if pin in library[cell]["outputs"] or pin == "CLK" or not nets:
                continue
            gates, cone_leaves = cone(new, nets[0])
            leaves |= cone_leaves
            for gate in gates:
                copied.setdefault(gate, None)
            lines.append(f"drive\t{register}\t{pin}\t{nets[0]}")
    for gate in copied:
        name, cell, pins = new.instances[gate]
        connections = "\t".join(f"{pin}={nets[0]}" for pin, nets in sorted(pins.items()) if nets)
        lines.append(f"gate\t{name}\t{cell}\t{connections}")
    for net in sorted(leaves):
        lines.append(f"leaf\t{net}\t{new.leaf_key(net)}")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"eco cones: {len(new_points)} compare points, {len(changed)} differ, "
          f"{len(registers)} registers ({sum(1 for r in registers if r not in old_registers)} new), "
          f"{len(copied)} gates to copy, {len(leaves)} leaves")
    for key in changed:
        print("eco cones: differs " + key)


if __name__ == "__main__":
    sys.exit(main())

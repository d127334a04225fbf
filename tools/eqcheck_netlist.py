import argparse
import re
import sys

INSTANCE = re.compile(r"^(\s*)(\w+)(\s+\S+\s*\()", re.M)


def drop_port(text, top, port):
    header = re.search(r"module\s+%s\s*\((.*?)\)\s*;" % re.escape(top), text, re.S)
    if not header:
        sys.exit(f"no module header for {top}")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"{top} has no port {port}")
    names.remove(port)
    text = text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):]

    # The port's nets stay, since the tie cells still drive them.
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?%s\s*;)" % re.escape(port), re.M)
    text, count = declaration.subn(r"\1wire\2", text, count=1)
    if count != 1:
        sys.exit(f"no output declaration for {port}")
    return text


def tie_open(text, cell_pattern, pin):
    pieces = []
    last = 0
    count = 0
    for found in INSTANCE.finditer(text):
        if not re.fullmatch(cell_pattern, found.group(2)):
            continue
        end = text.index(");", found.end())
        if re.search(r"\.%s\s*\(" % pin, text[found.end():end]):
            continue
        pieces.append(text[last:found.end()])
        pieces.append(f".{pin}(1'b0),\n    ")
        last = found.end()
        count += 1
    pieces.append(text[last:])
    print(f"tied {count} open {pin} pins of {cell_pattern} low")
    return "".join(pieces)


def invert_input(text, instance_pattern, pin):
    for found in INSTANCE.finditer(text):
        instance = found.group(3).strip(" (\n").lstrip("\\")
        if not re.fullmatch(instance_pattern, instance):
            continue
        end = text.index(");", found.end())
        connection = re.compile(r"\.%s\s*\(\s*([^()]+?)\s*\)" % pin)
        net = connection.search(text, found.end(), end)
        if not net:
            sys.exit(f"{instance} has no net on {pin}")
        print(f"fault: {pin} of {instance} inverted")
        inverter = f" wire fault_net;\n INVx2_ASAP7_75t_R fault_inverter (.A({net.group(1)}), .Y(fault_net));\n"
        return (text[:found.start()] + inverter + text[found.start():net.start(1)] + "fault_net"
                + text[net.end(1):])
    sys.exit(f"no instance matching {instance_pattern}")


parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--top", required=True)
parser.add_argument("--drop-port", action="append", default=[])
parser.add_argument("--tie-open", nargs=2, metavar=("CELL_PATTERN", "PIN"))
parser.add_argument("--invert-input", nargs=2, metavar=("INSTANCE_PATTERN", "PIN"))
arguments = parser.parse_args()

with open(arguments.netlist) as source:
    netlist = source.read()
for port in arguments.drop_port:
    netlist = drop_port(netlist, arguments.top, port)
if arguments.tie_open:
    netlist = tie_open(netlist, *arguments.tie_open)
if arguments.invert_input:
    netlist = invert_input(netlist, *arguments.invert_input)
with open(arguments.output, "w") as target:
    target.write(netlist)

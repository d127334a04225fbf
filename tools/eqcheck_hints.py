import argparse
import re
import shutil
import sys
from pathlib import Path

# The checker's hints for a layout changed by a metal-only ECO: the stages of
# the synthesis that the layout was built from, with the change written into
# each middle netlist that the hints guide through, so that every step from
# the patched RTL to the layout is a small one.


def redirect_input(text, register, name):
    flop = re.compile(r"(\.D\()([^()]*?)(\)\s*,\s*\.Q\(\s*" + re.escape(register) + r"\s*\))")
    found = flop.findall(text)
    if len(found) != 1:
        sys.exit(f"{len(found)} flops with Q {register}, expected one")
    old = found[0][1]
    text = flop.sub(lambda match: match.group(1) + f"\\{name}_next " + match.group(3), text)
    return text, f"  assign \\{name}_old = {old};\n"


# The stages' netlists hold assignments of one operator each, so the
# fragment's expressions of ~, & and ^ are split into such steps.
TOKEN = re.compile(r"\s*(\\\S+ (?:\[\d+\])?|[A-Za-z_][\w$]*(?:\[\d+\])?|[~&^()])")


def lower(statement, temporaries):
    found = re.fullmatch(r"\s*assign\s+(\\\S+ |\w+)\s*=\s*(.*);\s*", statement, re.S)
    if not found:
        return statement, ""
    target, expression = found.groups()
    tokens = TOKEN.findall(expression)
    if "".join(re.sub(r"\s", "", token) for token in tokens) != re.sub(r"\s", "", expression):
        sys.exit(f"cannot read: {statement.strip()}")
    steps = []
    position = 0

    def operand():
        nonlocal position
        token = tokens[position] if tokens[position].startswith("\\") else tokens[position].strip()
        position += 1
        if token == "~":
            inner = operand()
            return inner[1:] if inner.startswith("~") else "~" + inner
        if token == "(":
            value = xor()
            position += 1
            return value
        return token

    def step(left, operator, right):
        name = f"\\eco$step{len(temporaries)} "
        temporaries.append(name)
        steps.append(f"  assign {name}={left}{operator}{right};\n")
        return name

    def conjunction():
        nonlocal position
        value = operand()
        while position < len(tokens) and tokens[position].strip() == "&":
            position += 1
            value = step(value, "&", operand())
        return value

    def xor():
        nonlocal position
        value = conjunction()
        while position < len(tokens) and tokens[position].strip() == "^":
            position += 1
            value = step(value, "^", conjunction())
        return value

    value = xor()
    if position != len(tokens):
        sys.exit(f"cannot read: {statement.strip()}")
    return "".join(steps) + f"  assign {target}={value};\n", ""


def lowered(body, temporaries):
    lines = []
    for statement in re.findall(r"[^;]*;\s*", body, re.S):
        text, _ = lower(statement, temporaries)
        lines.append(text if text.endswith("\n") else text.strip() + "\n")
    return "".join(lines)


parser = argparse.ArgumentParser()
parser.add_argument("stages", help="stage folder of the synthesis")
parser.add_argument("output", help="stage folder to write")
parser.add_argument("--fragment", required=True, help="Verilog of the change, in the stages' names")
parser.add_argument("--redirect", nargs=2, action="append", default=[], metavar=("REGISTER", "NAME"),
                    help="the flop whose Q is REGISTER takes NAME_next at D, and its old D drives NAME_old")
parser.add_argument("--register", nargs=2, action="append", default=[], metavar=("RTL_REGISTER", "INSTANCE"),
                    help="a register that the change adds, and the layout's flop that holds it")
arguments = parser.parse_args()

source = Path(arguments.stages)
target = Path(arguments.output)
if target.exists():
    shutil.rmtree(target)
shutil.copytree(source, target)
# The fragment's own wires are declared at the head of the module, since the
# netlist's flops use them before the fragment's statements come.
fragment = Path(arguments.fragment).read_text().splitlines(keepends=True)
temporaries = []
body = lowered("".join(line for line in fragment if not re.match(r"\s*wire\s", line)), temporaries)
declarations = "".join(line for line in fragment if re.match(r"\s*wire\s", line))
declarations += "".join(f"  wire {name};\n" for name in temporaries)

middles = re.findall(r"^middle\s+(\S+)\s+(\S+)\s+(\S+)", (target / "hints.lec").read_text(), re.M)
if not middles:
    sys.exit(f"{target / 'hints.lec'} names no middle netlist")
for stage, file_name, top in middles:
    path = target / file_name
    text = path.read_text()
    additions = ""
    for register, name in arguments.redirect:
        text, assignment = redirect_input(text, register, name)
        additions += assignment
    header = re.search(r"^module\s+%s\b[^;]*;" % re.escape(top), text, re.M)
    if not header:
        sys.exit(f"{path}: no module {top}")
    end = text.find("\nendmodule", header.end())
    if end < 0:
        sys.exit(f"{path}: module {top} has no end")
    text = (text[:header.end()] + "\n" + declarations + text[header.end():end] + "\n" + body + additions
            + text[end:])
    path.write_text(text)
    print(f"{file_name}: change written into module {top}")

# Only the middle netlists carry the change, so the ladder climbs through them alone.
ladder = target / "ladder.txt"
if ladder.exists():
    kept = {file_name for _, file_name, _ in middles}
    lines = []
    for line in ladder.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "stage" and len(fields) > 2 and fields[2] not in kept:
            continue
        lines.append(line)
    for register, instance in arguments.register:
        lines.append("\t".join([register, "kept", instance, "QN", "inverted", "-"]))
    ladder.write_text("\n".join(lines) + "\n")

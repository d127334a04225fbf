#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

CHAINS = 16
MODEL_FLAVOURS = ("L", "SL")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN", "rd_out"}
PASS_THROUGH = re.compile(r"^(BUF|INV|HB\d|DLL|DHL)\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF[HL]x\w+_ASAP7_75t_\w+$")

# NETLIST
INSTANCE_HEAD = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^\s()]+)?\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


class Instance:
    def __init__(self, master, name, pins, start, end):
        self.master = master
        self.name = name
        self.pins = pins
        self.start = start
        self.end = end


def read_instances(text):
    instances = {}
    for head in INSTANCE_HEAD.finditer(text):
        master, name = head.group(1), head.group(2)
        if master in KEYWORDS:
            continue
        end = text.index(";", head.end()) + 1
        pins = {pin: net for pin, net in CONNECTION.findall(text[head.end():end]) if net}
        instances[name] = Instance(master, name, pins, head.start(), end)
    return instances


def net_loads(instances):
    loads = {}
    for inst in instances.values():
        for pin, net in inst.pins.items():
            if pin not in OUTPUT_PINS:
                loads.setdefault(net, []).append((inst, pin))
    return loads


# Repair can put a string of inverters on a long scan wire (six at one
# scan_in port after the clock tree), so the search goes well past that.
def next_scan_flops(loads, net, depth=64):
    found = []
    frontier = [net]
    for _ in range(depth):
        following = []
        for current in frontier:
            for inst, pin in loads.get(current, []):
                if SCAN_FLOP.match(inst.master) and pin == "SI":
                    found.append(inst)
                elif PASS_THROUGH.match(inst.master) and pin in ("A", "D"):
                    following.append(inst.pins.get("Y", inst.pins.get("Q")))
        if found:
            return found
        frontier = [net for net in following if net]
    return found


def trace_chain(loads, scan_in):
    flops = []
    net = scan_in
    while True:
        following = next_scan_flops(loads, net)
        if len(following) != 1 or following[0] in flops:
            return flops
        flops.append(following[0])
        net = following[0].pins.get("QN")


def move_scan_input(text, instances, chain, position):
    loads = net_loads(instances)
    flops = trace_chain(loads, f"scan_in[{chain}]")
    if not 2 <= position <= len(flops):
        raise SystemExit(f"chain {chain} has {len(flops)} flops in the netlist, no flop {position} to move")
    target, skipped = flops[position - 1], flops[position - 2]
    old_net, new_net = target.pins["SI"], skipped.pins["SI"]
    statement = text[target.start:target.end]
    connection = re.compile(r"\.SI\s*\(\s*" + re.escape(old_net) + r"\s*\)")
    if len(connection.findall(statement)) != 1:
        raise SystemExit(f"cannot find the SI connection of {target.name}")
    statement = connection.sub(lambda match: f".SI({new_net} )", statement)
    note = (f"SI of {target.name} (flop {position} of chain {chain}) moved from {old_net.strip()} to {new_net.strip()}, "
            f"so {skipped.name} drops out")
    return text[:target.start] + statement + text[target.end:], note


# CHAIN FILE
# Lines of the form "chain length inverted", optionally with words
# in between ("chain 3 length 1017 inverted 1"); '#' starts a comment.
def read_chain_file(path):
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        values = [int(word) for word in re.findall(r"-?\d+", line)]
        if len(values) < 3:
            raise SystemExit(f"{path}:{number}: expected chain, length and inversion: {line}")
        index, length, inverted = values[:3]
        if index in chains or not 0 <= index < CHAINS or inverted not in (0, 1):
            raise SystemExit(f"{path}:{number}: bad chain line: {line}")
        chains[index] = (length, inverted)
    if sorted(chains) != list(range(CHAINS)):
        raise SystemExit(f"{path}: lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    return chains


# CELL MODELS
# The kit's models name the RVT cells only. The LVT and SLVT copies are the
# same models under the other suffix, written once into the build folder.
def write_cell_models(source, folder):
    folder.mkdir(parents=True, exist_ok=True)
    files = []
    for model in sorted(Path(source).glob("asap7sc7p5t_*.v")):
        files.append(model.resolve())
        for flavour in MODEL_FLAVOURS:
            copy = folder / f"{model.stem}_{flavour}.v"
            if not copy.exists() or copy.stat().st_mtime < model.stat().st_mtime:
                text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", model.read_text())
                partial = copy.with_suffix(f".{os.getpid()}")
                partial.write_text(text)
                os.replace(partial, copy)
            files.append(copy.resolve())
    if not files:
        raise SystemExit(f"no cell models in {source}")
    return files


# RUN
def main():
    parser = argparse.ArgumentParser(description="Shift every scan chain of a gate-level netlist in the simulator.")
    parser.add_argument("netlist")
    parser.add_argument("chain_file")
    parser.add_argument("--cells", required=True, help="folder of the kit's Verilog cell models")
    parser.add_argument("--macro", action="append", default=[], help="simulation model of a macro")
    parser.add_argument("--tb", required=True)
    parser.add_argument("--build", required=True, help="folder of this run")
    parser.add_argument("--report", required=True)
    parser.add_argument("--option", action="append", default=[], help="further simulator argument or plusarg")
    parser.add_argument("--move-si", metavar="CHAIN:FLOP", help="break one chain in a copy of the netlist")
    args = parser.parse_args()

    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    report = Path(args.report)
    report.unlink(missing_ok=True)
    log = build / "simulation.log"
    lines = [f"netlist {args.netlist}", f"chain file {args.chain_file}"]

    def finish(passed):
        lines.append("result: PASS" if passed else "result: FAIL")
        report.write_text("\n".join(lines) + "\n")
        print("\n".join(lines))
        return 0 if passed else 1

    command = shlex.split(os.environ.get("SIM_COMMAND", ""))
    if not command:
        lines.append("FAIL cannot run, SIM_COMMAND is not set")
        return finish(False)

    chains = read_chain_file(args.chain_file)
    chain_list = build / "chains.txt"
    chain_list.write_text("".join(f"{index} {length} {inverted}\n" for index, (length, inverted) in sorted(chains.items())))
    lines.append("chain lengths " + " ".join(str(chains[index][0]) for index in range(CHAINS)))
    lines.append("inverted " + " ".join(str(chains[index][1]) for index in range(CHAINS)))

    # The flops that each chain reaches in the netlist are counted for the
    # report only. The verdict is the simulation's.
    netlist = Path(args.netlist)
    text = netlist.read_text()
    instances = read_instances(text)
    if args.move_si:
        chain, position = (int(value) for value in args.move_si.split(":"))
        text, note = move_scan_input(text, instances, chain, position)
        netlist = build / f"{netlist.stem}_moved_si.v"
        netlist.write_text(text)
        lines.append(f"fault {note}")
        instances = read_instances(text)
    loads = net_loads(instances)
    traced = [len(trace_chain(loads, f"scan_in[{index}]")) for index in range(CHAINS)]
    lines.append("flops traced in the netlist " + " ".join(str(count) for count in traced))

    models = write_cell_models(args.cells, build.parent / "cells")
    file_list = build / "files.f"
    arguments = args.option + [f"+chains={chain_list.resolve()}"]
    arguments += [str(path) for path in models]
    arguments += [str(Path(path).resolve()) for path in args.macro + [netlist, args.tb]]
    file_list.write_text("\n".join(arguments) + "\n")

    start = time.monotonic()
    with open(log, "w") as output:
        status = subprocess.run(command + [str(file_list)], stdout=output, stderr=subprocess.STDOUT).returncode
    seconds = time.monotonic() - start

    results = [line.split("scan_shift: ", 1)[1] for line in log.read_text(errors="replace").splitlines()
               if line.startswith("scan_shift: ")]
    lines += results
    lines.append(f"simulation {seconds:.0f} s, exit {status}, log {log}")
    summary = re.compile(rf"checked {CHAINS} chains, 0 failed")
    if status == 0 and any(summary.fullmatch(line) for line in results) and not any(line.startswith("FAIL") for line in results):
        return finish(True)
    if not any(line.startswith("FAIL") for line in results):
        lines.append(f"FAIL the simulation gave no verdict (exit {status})")
        lines += log.read_text(errors="replace").splitlines()[-5:]
    return finish(False)


if __name__ == "__main__":
    sys.exit(main())

import re
import sys
from fnmatch import fnmatch

# PIN PLACEMENT
# West pins also stand above the keep-out.
PIN_RULES = [
    (["load_*", "unload_*", "core_clk", "core_rst_n"], "north", {"M5", "M7"}),
    (["cfg_*", "scan_*", "done"], "west", {"M4", "M6"}),
]


def read_def(path):
    """Die, pin names and keep-out of a DEF, in microns."""
    units = die = None
    pins = set()
    keepout = {}
    section = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
                die = tuple(numbers[:4])
            elif words[0] in ("PINS", "BLOCKAGES"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                if section == "BLOCKAGES":
                    break
                section = None
            elif section == "PINS" and words[0] == "-":
                pins.add(words[1])
            elif section == "BLOCKAGES" and words[0] == "-":
                layer = words[2] if words[1] == "LAYER" else "placement"
                box = [float(value) / units for value in re.findall(r"-?\d+", line.split("RECT", 1)[1])]
                keepout.setdefault(layer, []).append(tuple(box[:4]))
    return die, pins, keepout


def read_lef(path):
    """Size, pins ({name: (use, [(layer, box)])}) and obstructions ({layer: [box]}) of one macro."""
    size = None
    pins = {}
    obstructions = {}
    pin = use = layer = None
    in_obstruction = False
    with open(path) as file:
        for line in file:
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin, use, layer = words[1], "SIGNAL", None
                pins[pin] = (use, [])
            elif keyword == "USE" and pin:
                pins[pin] = (words[1], pins[pin][1])
            elif keyword == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif keyword == "OBS":
                in_obstruction, layer = True, None
            elif keyword == "END" and in_obstruction and len(words) == 1:
                in_obstruction = False
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                box = tuple(float(value) for value in words[1:5])
                if in_obstruction:
                    obstructions.setdefault(layer, []).append(box)
                elif pin:
                    pins[pin][1].append((layer, box))
    return size, pins, obstructions


def overlap(first, second):
    return min(first[2], second[2]) > max(first[0], second[0]) and min(first[3], second[3]) > max(first[1], second[1])


def covered_area(boxes, region):
    """Area of the region that the boxes cover, on the grid of their edges."""
    xs = sorted({region[0], region[2], *[min(max(box[i], region[0]), region[2]) for box in boxes for i in (0, 2)]})
    ys = sorted({region[1], region[3], *[min(max(box[i], region[1]), region[3]) for box in boxes for i in (1, 3)]})
    area = 0.0
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            cell = (x1, y1, x2, y2)
            if any(overlap(box, cell) for box in boxes):
                area += (x2 - x1) * (y2 - y1)
    return area


def main(lef_path, def_path):
    die, def_pins, keepout = read_def(def_path)
    size, pins, obstructions = read_lef(lef_path)
    failures = []
    tolerance = 0.0005

    if size is None or abs(size[0] - (die[2] - die[0])) > tolerance or abs(size[1] - (die[3] - die[1])) > tolerance:
        failures.append(f"size: abstract {size}, routed die {die}")
    if "placement" not in keepout:
        failures.append("keep-out: the DEF holds no placement blockage")

    # KEEP-OUT
    # Each layer is open over its own obstruction in the DEF, or over the
    # placement blockage where the DEF has none on it, and closed elsewhere.
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    for layer, boxes in obstructions.items():
        holes = keepout.get(layer, keepout.get("placement", []))
        blocked = [box for box in boxes if any(overlap(box, hole) for hole in holes)]
        for box in blocked:
            failures.append(f"keep-out: {layer} obstruction {box} covers the keep-out {holes}")
        open_area = sum((hole[2] - hole[0]) * (hole[3] - hole[1]) for hole in holes)
        closed = covered_area(boxes, die)
        if not blocked and abs(closed - (die_area - open_area)) > tolerance:
            failures.append(f"closure: {layer} obstructions cover {closed:.3f} um2 of the "
                            f"{die_area - open_area:.3f} um2 outside the keep-out")
    for layer in keepout:
        if layer != "placement" and layer not in obstructions:
            failures.append(f"keep-out: {layer} is obstructed in the DEF but has no obstruction in the abstract")
    by_box = {}
    for layer, boxes in keepout.items():
        by_box.setdefault(tuple(boxes), []).append(layer)
    print("keep-out in the DEF: " + "; ".join(f"{' '.join(layers)} {' '.join(map(str, boxes))}"
                                               for boxes, layers in by_box.items()))
    print(f"keep-out in the abstract: {len(obstructions)} layers checked: {' '.join(obstructions)}")

    # PINS
    all_holes = [hole for boxes in keepout.values() for hole in boxes]
    keepout_top = max(hole[3] for hole in all_holes) if all_holes else die[1]
    if set(pins) != def_pins:
        missing = sorted(def_pins - set(pins))
        extra = sorted(set(pins) - def_pins)
        failures.append(f"pins: abstract and DEF differ, missing {missing[:5]}, extra {extra[:5]}")
    placed = {"north": 0, "west": 0}
    for name, (use, shapes) in sorted(pins.items()):
        if not shapes:
            failures.append(f"pin {name}: no shape")
            continue
        for layer, box in shapes:
            if any(overlap(box, hole) for hole in all_holes):
                failures.append(f"pin {name}: {layer} shape {box} lies in the keep-out")
        if use in ("POWER", "GROUND"):
            continue
        rules = [(edge, layers) for patterns, edge, layers in PIN_RULES if any(fnmatch(name, p) for p in patterns)]
        if len(rules) != 1:
            failures.append(f"pin {name}: no edge is assigned to it")
            continue
        edge, layers = rules[0]
        for layer, box in shapes:
            on_edge = abs(box[3] - die[3]) <= tolerance if edge == "north" else abs(box[0] - die[0]) <= tolerance
            inside = box[0] >= die[0] - tolerance and box[2] <= die[2] + tolerance and \
                box[1] >= die[1] - tolerance and box[3] <= die[3] + tolerance
            if layer not in layers or not on_edge or not inside:
                failures.append(f"pin {name}: {layer} shape {box}, expected on the {edge} edge on {sorted(layers)}")
            if edge == "west" and box[1] < keepout_top - tolerance:
                failures.append(f"pin {name}: {layer} shape {box} stands below the keep-out's top at {keepout_top}")
        placed[edge] += 1
    print(f"pins: {placed['north']} on the north edge, {placed['west']} on the west edge, "
          f"{sum(1 for use, _ in pins.values() if use in ('POWER', 'GROUND'))} supply")

    for failure in failures:
        print("FAIL " + failure)
    if failures:
        return 1
    print("PASS abstract: every layer open over the keep-out and closed elsewhere, every pin on its edge and layer")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: check_abstract.py ABSTRACT.lef ROUTED.def")
    sys.exit(main(sys.argv[1], sys.argv[2]))

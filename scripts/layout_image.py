import re
import sys

import klayout.db as db
import klayout.lay as lay

GROUPS = [
    ("u_core.u_lane0", 0x2f7fd8),
    ("u_core.u_lane1", 0x12b0c8),
    ("u_core.u_angle.u_rotation", 0xd8402f),
    ("u_core.u_angle", 0xe89a2a),
    ("u_core.u_store", 0x6ab04c),
    ("u_core", 0x9a63c8),
    ("u_regs", 0xc8c82f),
    ("u_link", 0xc8c82f),
]
OTHER_COLOR = 0x909090
MACRO_COLOR = 0x404040
DIE_COLOR = 0x000000
BLOCKAGE_COLOR = 0xff40ff
MARK_COLOR = 0xff0000
MARK_HALF_UM = 2.0  # a marked cell is drawn as a square of 4 um, to be seen at this scale


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    places = re.findall(r"- (\S+) (\S+).*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", components, re.S)
    blockages = []
    section = re.search(r"\nBLOCKAGES \d+ ;(.*?)\nEND BLOCKAGES", text, re.S)
    if section:
        for box in re.findall(r"PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section.group(1), re.S):
            blockages.append([int(v) for v in box])
    return units, die, places, blockages


def master_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def main():
    arguments = sys.argv[1:]
    mark_prefixes = []
    while "--mark" in arguments:
        index = arguments.index("--mark")
        mark_prefixes.append(arguments[index + 1])
        del arguments[index:index + 2]
    def_path, png_path = arguments[0], arguments[1]
    lef_paths = arguments[2:]
    units, die, places, blockages = read_def(def_path)
    sizes = master_sizes(lef_paths)

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("block")
    layers = {}

    def layer(color):
        if color not in layers:
            layers[color] = layout.layer(len(layers) + 1, 0)
        return layers[color]

    top.shapes(layer(DIE_COLOR)).insert(db.Box(*die))
    for box in blockages:
        top.shapes(layer(BLOCKAGE_COLOR)).insert(db.Box(*box))

    for name, master, x, y, orient in places:
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(int(x), int(y), int(x) + round(width * units), int(y) + round(height * units))
        if master.startswith("fakeram"):
            color = MACRO_COLOR
        elif "TAPCELL" in master or "FILLER" in master or "DECAP" in master:
            continue
        else:
            plain = name.replace("\\", "").replace("/", ".")
            color = next((c for prefix, c in GROUPS if plain.startswith(prefix)), OTHER_COLOR)
        top.shapes(layer(color)).insert(box)

    # MARKED CELLS
    # Cells whose names begin with a given prefix, drawn last and on top
    if mark_prefixes:
        half = round(MARK_HALF_UM * units)
        for name, master, x, y, orient in places:
            if not name.startswith(tuple(mark_prefixes)) or master not in sizes:
                continue
            centre_x = int(x) + round(sizes[master][0] * units / 2)
            centre_y = int(y) + round(sizes[master][1] * units / 2)
            top.shapes(layer(MARK_COLOR)).insert(db.Box(centre_x - half, centre_y - half, centre_x + half, centre_y + half))

    view = lay.LayoutView()
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()
    for color, layer_index in layers.items():
        info = layout.get_info(layer_index)
        props = lay.LayerPropertiesNode()
        props.source = f"{info.layer}/{info.datatype}@1"
        props.fill_color = color
        props.frame_color = color
        props.dither_pattern = 0 if color != DIE_COLOR else 1
        props.width = 1
        view.insert_layer(view.end_layers(), props)
    view.set_config("background-color", "#ffffff")
    view.max_hier()
    view.zoom_fit()
    view.save_image(png_path, 860, 520)


if __name__ == "__main__":
    main()

# -----------------------------------------------------------------------------
# layout_picture.py: small PNG of a placed or routed DEF, by unit
# -----------------------------------------------------------------------------
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Units and their colours
UNITS = [
    ("g_lane\\[0\\]",  "#1f77b4"),
    ("g_lane\\[1\\]",  "#4a98c9"),
    ("g_lane\\[2\\]",  "#2ca02c"),
    ("g_lane\\[3\\]",  "#67bf5c"),
    ("u_normalizer",   "#d62728"),
    ("u_vector_file",  "#ff7f0e"),
    ("u_quantizer",    "#9467bd"),
    ("u_sequencer",    "#8c564b"),
    ("u_snapshot_rx",  "#e377c2"),
    ("u_reg_port",     "#17becf"),
    ("u_result_port",  "#bcbd22"),
]
OTHER_COLOUR = "#b0b0b0"
MACRO_COLOUR = "#303030"
MARK_COLOUR  = "#e00000"

# With PICTURE_MARK naming a list of instances (one per line, an ECO's
# added cells), the other cells are grey and each listed one gets a mark of
# MARK_SIZE um, so that single cells show at this scale.
MARK_SIZE = 1.5

def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    sizes = {}
    components = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    placed = []
    for entry in components.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if match:
            placed.append((match.group(1), match.group(2), int(match.group(3)), int(match.group(4)), match.group(5)))
    return units, die, placed

def main(def_path, lef_paths, png_path):
    units, die, placed = read_def(def_path)

    # Cell sizes from the LEF files
    size = {}
    for lef in lef_paths:
        for match in re.finditer(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", open(lef).read(), re.S | re.M):
            dims = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if dims:
                size[match.group(1)] = (float(dims.group(1)), float(dims.group(2)))

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("picture")
    marked = set()
    if os.environ.get("PICTURE_MARK"):
        marked = {line.split()[0].replace("\\", "") for line in open(os.environ["PICTURE_MARK"]) if line.strip()}
    colours = [] if marked else UNITS
    layers = {}
    for index, (pattern, colour) in enumerate(colours + [("other", OTHER_COLOUR), ("macro", MACRO_COLOUR),
                                                        ("mark", MARK_COLOUR), ("die", "#000000")]):
        layers[pattern] = (layout.layer(index + 1, 0), colour)

    top.shapes(layers["die"][0]).insert(db.Box(die[0], die[1], die[2], die[3]))
    for name, master, x, y, orient in placed:
        if master not in size:
            continue
        width, height = size[master]
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        box = db.Box(x, y, x + int(width * units), y + int(height * units))
        if width > 5 and height > 5:
            key = "macro"
        elif name.replace("\\", "") in marked:
            half = int(MARK_SIZE * units / 2)
            top.shapes(layers["mark"][0]).insert(db.Box(x - half, y - half, x + half, y + half))
            continue
        else:
            key = next((pattern for pattern, _ in colours if re.match(pattern, name.replace("\\", ""))), "other")
        top.shapes(layers[key][0]).insert(box)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.show_layout(layout, False)
    for key, (layer, colour) in layers.items():
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = layer
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = 1 if key == "die" else 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(png_path, 720, 480)

if __name__ == "__main__":
    main(sys.argv[1], sys.argv[3:], sys.argv[2])

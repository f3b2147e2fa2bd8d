# -----------------------------------------------------------------------------
# views_lef.py: hand-off abstract against the routed database
# -----------------------------------------------------------------------------
# Runs under openroad -python, which provides the odb module.

import argparse
import os
import sys

import odb

# Pin edges and layers of the specification's floorplan
PIN_EDGES = [
    ("s_axis_", "west", "M4"),
    ("res_", "east", "M4"),
    ("reg_", "east", "M4"),
    ("", "south", "M5"),
]
SOUTH_PINS = {"clk", "cfg_clk", "rst_n", "cfg_rst_n", "scan_en", "test_mode"}
FULL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M8"]
SUPPLY_LAYER = "M9"
RESERVED_LAYER = "M7"

failures = []
passes = []


def check(name, good, detail):
    (passes if good else failures).append(f"{name}: {detail}")


def parse_lef(path):
    """Size, pins and obstructions of the one macro in the file, in microns."""
    if not os.path.isfile(path):
        sys.exit(f"views_lef: FAIL cannot read {path}: no such file")
    macro = {"size": None, "pins": {}, "obs": {}}
    macros = 0
    pin = None
    section = None
    layer = None
    for number, raw in enumerate(open(path), 1):
        words = raw.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "MACRO":
            macros += 1
            macro["name"] = words[1]
        elif keyword == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = {"direction": None, "use": None, "shapes": []}
            macro["pins"][words[1]] = pin
            section = "pin"
        elif keyword == "OBS":
            section = "obs"
        elif keyword == "DIRECTION" and section == "pin":
            pin["direction"] = words[1]
        elif keyword == "USE" and section == "pin":
            pin["use"] = words[1]
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            if len(words) != 5:
                sys.exit(f"views_lef: FAIL {path}:{number}: cannot parse {raw.strip()}")
            rect = tuple(float(value) for value in words[1:5])
            if section == "pin":
                pin["shapes"].append((layer, rect))
            elif section == "obs":
                macro["obs"].setdefault(layer, []).append(rect)
            else:
                sys.exit(f"views_lef: FAIL {path}:{number}: RECT outside a pin or OBS")
        elif keyword == "END" and len(words) == 2 and section == "pin" and words[1] in macro["pins"]:
            section = None
        elif keyword in ("POLYGON", "VIA", "PATH"):
            sys.exit(f"views_lef: FAIL {path}:{number}: {keyword} shapes are not read by this check")
    if macros != 1 or macro["size"] is None or not macro["pins"]:
        sys.exit(f"views_lef: FAIL {path}: expected one macro with a size and pins, found {macros} macros")
    return macro


def read_db(path):
    if not os.path.isfile(path):
        sys.exit(f"views_lef: FAIL cannot read {path}: no such file")
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, path)
    except Exception as error:
        sys.exit(f"views_lef: FAIL cannot read {path}: {error}")
    if db.getChip() is None or db.getChip().getBlock() is None:
        sys.exit(f"views_lef: FAIL {path} holds no block")
    return db.getChip().getBlock()


def microns(box, dbu):
    return tuple(round(value / dbu, 3) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def rounded(rect):
    return tuple(round(value, 3) for value in rect)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def covered_area(rects, die):
    """Area of the die that the union of the rectangles covers."""
    edges = sorted({die[0], die[2]} | {value for rect in rects for value in (rect[0], rect[2])})
    area = 0.0
    for left, right in zip(edges, edges[1:]):
        if left < die[0] or right > die[2]:
            continue
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        top = die[1]
        for low, high in spans:
            low, high = max(low, top), min(high, die[3])
            if high > low:
                area += (right - left) * (high - low)
                top = high
    return area


def edge_of(rect, die):
    distances = {"west": rect[0] - die[0], "east": die[2] - rect[2],
                 "south": rect[1] - die[1], "north": die[3] - rect[3]}
    return min(distances, key=distances.get), min(distances.values())


def pin_lines(macro):
    """One line per pin shape: name, direction, use, layer and rectangle."""
    lines = []
    for name, pin in sorted(macro["pins"].items()):
        for layer, rect in sorted((layer, rounded(rect)) for layer, rect in pin["shapes"]):
            lines.append(f"{name} {pin['direction']} {pin['use']} {layer} " + " ".join(f"{value:.3f}" for value in rect))
    return lines


def read_pin_lines(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"views_lef: FAIL cannot read {path}: {error}")
    lines = [line for line in text.splitlines() if line and not line.startswith("#")]
    if not lines:
        sys.exit(f"views_lef: FAIL {path} lists no pins")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--db")
    parser.add_argument("--pins", help="pin listing that the abstract's pins must equal")
    parser.add_argument("--write-pins", help="write the abstract's pin listing to this file and stop")
    args = parser.parse_args()

    macro = parse_lef(args.lef)
    if args.write_pins:
        with open(args.write_pins, "w") as listing:
            listing.write(f"# Pins of {os.path.basename(args.lef)}: name, direction, use, layer, rectangle in um.\n")
            listing.write("# Generated by checks/views_lef.py --write-pins; do not edit.\n")
            listing.write("\n".join(pin_lines(macro)) + "\n")
        print(f"views_lef: {len(macro['pins'])} pins written to {args.write_pins}")
        return
    if not args.db:
        sys.exit("views_lef: FAIL --db is required")

    # Pins against the released abstract
    if args.pins:
        reference = read_pin_lines(args.pins)
        current = pin_lines(macro)
        lost = sorted(set(reference) - set(current))
        new = sorted(set(current) - set(reference))
        check("pins as released", not lost and not new,
              f"{len(current)} pin shapes, {len(reference)} in {os.path.basename(args.pins)}, "
              f"{len(lost)} missing {lost[:2]}, {len(new)} new {new[:2]}")
    block = read_db(args.db)
    dbu = block.getDbUnitsPerMicron()
    die = microns(block.getDieArea(), dbu)

    # Outline
    width, height = die[2] - die[0], die[3] - die[1]
    check("size", die[:2] == (0.0, 0.0) and abs(macro["size"][0] - width) < 1e-3 and abs(macro["size"][1] - height) < 1e-3,
          f"LEF {macro['size'][0]} x {macro['size'][1]} um, database {width} x {height} um")
    check("name", macro.get("name") == block.getName(), f"macro {macro.get('name')}, block {block.getName()}")

    # Pins against the database
    database_pins = {}
    for bterm in block.getBTerms():
        shapes = sorted((box.getTechLayer().getName(), microns(box, dbu))
                        for bpin in bterm.getBPins() for box in bpin.getBoxes())
        database_pins[bterm.getName()] = (bterm.getSigType(), bterm.getIoType(), shapes)
    missing = sorted(set(database_pins) - set(macro["pins"]))
    extra = sorted(set(macro["pins"]) - set(database_pins))
    check("pin names", not missing and not extra,
          f"{len(macro['pins'])} in the LEF, {len(database_pins)} in the database, missing {missing[:5]}, extra {extra[:5]}")
    moved = []
    turned = []
    for name in sorted(set(database_pins) & set(macro["pins"])):
        signal_type, io_type, shapes = database_pins[name]
        pin = macro["pins"][name]
        if sorted((layer, rounded(rect)) for layer, rect in pin["shapes"]) != shapes:
            moved.append(name)
        if pin["direction"] != io_type:
            turned.append(name)
    check("pin shapes", not moved and bool(database_pins),
          f"{len(database_pins) - len(moved)} of {len(database_pins)} pins with the database's layer and rectangles"
          + (f", differ: {moved[:5]}" if moved else ""))
    check("pin directions", not turned, f"{len(turned)} differ {turned[:5]}")

    # Signal pins on the specification's edge and layer
    misplaced = []
    counts = {}
    for name, pin in macro["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        base = name.split("[")[0]
        for prefix, edge, layer in PIN_EDGES:
            if prefix and name.startswith(prefix):
                break
        else:
            if base not in SOUTH_PINS and not base.startswith("scan_"):
                misplaced.append(f"{name} has no edge in the specification")
                continue
        layers = {shape_layer for shape_layer, _ in pin["shapes"]}
        edges = {edge_of(rect, die) for _, rect in pin["shapes"]}
        if layers != {layer} or any(found != edge or distance > 1e-3 for found, distance in edges):
            misplaced.append(f"{name} on {sorted(layers)} at {sorted(edges)}, not {layer} on the {edge} edge")
        counts[f"{edge} {layer}"] = counts.get(f"{edge} {layer}", 0) + 1
    check("pin edges and layers", not misplaced and bool(counts),
          ", ".join(f"{count} {key}" for key, count in sorted(counts.items()))
          + (f"; {len(misplaced)} misplaced: {misplaced[:3]}" if misplaced else ""))

    # Supply pins are the M9 straps of the grid
    for net_name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = macro["pins"].get(net_name)
        net = block.findNet(net_name)
        straps = sorted(microns(box, dbu) for wire in (net.getSWires() if net else [])
                        for box in wire.getWires() if not box.isVia() and box.getTechLayer().getName() == SUPPLY_LAYER)
        if pin is None:
            check(f"supply pin {net_name}", False, "not in the LEF")
            continue
        layers = {layer for layer, _ in pin["shapes"]}
        rects = sorted(rounded(rect) for _, rect in pin["shapes"])
        check(f"supply pin {net_name}", pin["use"] == use and layers == {SUPPLY_LAYER} and rects == straps and straps,
              f"USE {pin['use']}, {len(rects)} rectangles on {sorted(layers)}, {len(straps)} {SUPPLY_LAYER} straps in the database")

    # Obstructions: whole block below M7 and on M8, M7 outside the stripes
    die_area = width * height
    for layer in FULL_LAYERS:
        area = covered_area(macro["obs"].get(layer, []), die)
        check(f"obstruction {layer}", abs(area - die_area) < 1e-6 * die_area,
              f"{100 * area / die_area:.2f}% of the block")
    stripes = sorted(microns(obstruction.getBBox(), dbu) for obstruction in block.getObstructions()
                     if obstruction.getBBox().getTechLayer().getName() == RESERVED_LAYER)
    reserved_obs = macro["obs"].get(RESERVED_LAYER, [])
    inside = [stripe for stripe in stripes if any(overlaps(rect, stripe) for rect in reserved_obs)]
    check("M7 stripes open", bool(stripes) and not inside,
          f"{len(stripes)} stripes in the database, {len(inside)} with an M7 obstruction inside")
    area = covered_area(reserved_obs + stripes, die)
    check("M7 outside the stripes", bool(reserved_obs) and abs(area - die_area) < 1e-6 * die_area,
          f"obstruction and stripes cover {100 * area / die_area:.2f}% of the block")

    layer = block.getDataBase().getTech().findLayer(RESERVED_LAYER)
    grid = block.findTrackGrid(layer) if layer else None
    if grid is None:
        check("M7 tracks", False, "no M7 track grid in the database")
    else:
        tracks = [x / dbu for x in grid.getGridX()]
        reserved = sum(1 for x in tracks if any(stripe[0] <= x <= stripe[2] for stripe in stripes))
        check("M7 tracks", reserved > 0,
              f"{reserved} of {len(tracks)} tracks ({100 * reserved / len(tracks):.1f}%) in the {len(stripes)} stripes")

    supply_rects = [rect for net_name in ("VDD", "VSS") if net_name in macro["pins"]
                    for layer_name, rect in macro["pins"][net_name]["shapes"] if layer_name == SUPPLY_LAYER]
    covered = [rect for rect in macro["obs"].get(SUPPLY_LAYER, []) if any(overlaps(rect, pin) for pin in supply_rects)]
    check("M9 supply pins open", bool(supply_rects) and not covered,
          f"{len(covered)} M9 obstructions over a supply pin")

    for line in passes:
        print(f"pass  {line}")
    for line in failures:
        print(f"FAIL  {line}")
    print(f"views_lef: {'FAIL' if failures else 'PASS'} {len(passes)} passed, {len(failures)} failed")
    sys.exit(1 if failures else 0)


try:
    main()
except SystemExit:
    raise
except Exception as error:
    print(f"views_lef: FAIL could not finish: {type(error).__name__}: {error}")
    sys.exit(1)

# -----------------------------------------------------------------------------
# check_floorplan.py: floorplan and scan targets on the placed block
# -----------------------------------------------------------------------------
# Runs under openroad -python, which provides the odb module.

import argparse
import json
import os
import re
import sys

import odb

UTILIZATION = 53.0
UTILIZATION_TOLERANCE = 1.0
ASPECT = 1.5
ASPECT_TOLERANCE = 0.001
M7_SHARE = 1 / 3
M7_TOLERANCE = 0.005
CHAINS = 8
ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054
SIGNAL_TOP = "M7"
PIN_SIDES = [
    (r"s_axis_", "west"),
    (r"res_|reg_", "east"),
    (r"clk$|cfg_clk$|rst_n$|cfg_rst_n$|scan_|test_mode$", "south"),
]

failures = []
passes = []


def check(name, good, detail):
    (passes if good else failures).append(f"{name}: {detail}")


def read(path):
    if not os.path.isfile(path):
        sys.exit(f"FAIL cannot read {path}: no such file")
    db = odb.dbDatabase.create()
    try:
        found = odb.read_db(db, path)
    except Exception as error:
        sys.exit(f"FAIL cannot read {path}: {error}")
    if found is None or db.getChip() is None or db.getChip().getBlock() is None:
        sys.exit(f"FAIL cannot read {path}")
    return db, db.getChip().getBlock()


def utilization(block):
    """Cells, taps and macros over the core, as placed at the floorplan."""
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts())
    return 100.0 * used / (core.dx() * core.dy()), core.dx() / dbu, core.dy() / dbu


def side_of(box, die):
    distances = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
                 "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
    return min(distances, key=distances.get)


def check_macros(block, floorplan):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    check("macros", len(macros) == 6, f"{len(macros)} macros (6 expected)")
    # The room for hold buffers steers global placement only, so it is read
    # from the floorplan.
    obstructions = list(floorplan.getBlockages())
    rows = list(block.getRows())
    for inst in macros:
        box = inst.getBBox()
        name = inst.getName()
        inside = core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and core.yMin() <= box.yMin() and box.yMax() <= core.yMax()
        check(f"inside {name}", inside, "inside the core" if inside else "outside the core")
        orient = inst.getOrient()
        check(f"orientation {name}", orient in ("R0", "MY"), orient)
        check(f"placed {name}", inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), inst.getPlacementStatus())

        # Keep-out: no row within the halo of the macro
        halo = round(1.0 * dbu)
        crowded = [row.getName() for row in rows
                   if row.getBBox().xMin() < box.xMax() + halo and row.getBBox().xMax() > box.xMin() - halo
                   and row.getBBox().yMin() < box.yMax() + halo and row.getBBox().yMax() > box.yMin() - halo]
        check(f"keep-out {name}", not crowded, f"{len(crowded)} rows within 1 um")

        # Room for hold buffers on the pin side
        pin_side = box.xMax() if orient == "MY" else box.xMin()
        room = [blockage for blockage in obstructions
                if blockage.getMaxDensity() > 0 and abs(blockage.getBBox().xMin() - pin_side) < halo
                or blockage.getMaxDensity() > 0 and abs(blockage.getBBox().xMax() - pin_side) < halo]
        check(f"pin-side room {name}", bool(room), f"{len(room)} partial blockages at the pin side")


def check_pins(block):
    die = block.getDieArea()
    wrong = []
    count = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        wanted = next((side for pattern, side in PIN_SIDES if re.match(pattern, name)), None)
        boxes = [pin.getBBox() for pin in bterm.getBPins()]
        if wanted is None or not boxes:
            wrong.append(f"{name} (no rule or not placed)")
            continue
        count += 1
        found = side_of(boxes[0], die)
        if found != wanted:
            wrong.append(f"{name} on {found}")
    check("pin sides", not wrong and count > 0, f"{count} pins on their sides" if not wrong else ", ".join(wrong[:8]))


def check_layers(block, tech):
    top = tech.findLayer(SIGNAL_TOP).getRoutingLevel()
    high = set()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getRoutingLevel() > top:
                    high.add(bterm.getName())
    check("pin layers", not high, f"no signal pin above {SIGNAL_TOP}" if not high else ", ".join(sorted(high)[:8]))


def check_m7(block, tech):
    dbu = block.getDbUnitsPerMicron()
    layer = tech.findLayer("M7")
    grid = block.findTrackGrid(layer)
    if grid is None:
        check("M7 reservation", False, "no M7 track grid")
        return
    tracks = list(grid.getGridX())
    stripes = [obstruction.getBBox() for obstruction in block.getObstructions()
               if obstruction.getBBox().getTechLayer().getName() == "M7"]
    die = block.getDieArea()
    full = [box for box in stripes if box.yMin() <= die.yMin() and box.yMax() >= die.yMax()]
    covered = sum(1 for x in tracks if any(box.xMin() <= x <= box.xMax() for box in full))
    share = covered / len(tracks) if tracks else 0.0
    check("M7 reservation", abs(share - M7_SHARE) <= M7_TOLERANCE and len(full) > 1,
          f"{covered} of {len(tracks)} tracks ({100 * share:.1f}%) in {len(full)} full-height stripes")


def check_m7_wires(block):
    """Signal and clock wires on M7 that enter a reserved stripe."""
    stripes = [obstruction.getBBox() for obstruction in block.getObstructions()
               if obstruction.getBBox().getTechLayer().getName() == "M7"]
    if not stripes:
        check("M7 reservation after routing", False, "the routed block has no M7 stripes")
        return
    read_shapes = 0
    shapes = 0
    inside = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        walk = odb.dbWirePathItr()
        walk.begin(net.getWire())
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        while walk.getNextPath(path):
            while walk.getNextShape(path_shape):
                read_shapes += 1
                shape = path_shape.shape
                layer = None if shape.isVia() else shape.getTechLayer()
                if layer is None or layer.getName() != "M7":
                    continue
                shapes += 1
                box = shape.getBox()
                if any(box.xMax() > stripe.xMin() and box.xMin() < stripe.xMax()
                       and box.yMax() > stripe.yMin() and box.yMin() < stripe.yMax() for stripe in stripes):
                    inside.append(net.getName())
    check("M7 reservation after routing", read_shapes > 0 and not inside,
          f"{read_shapes} wire shapes, {shapes} on M7, {len(inside)} inside the stripes"
          + (": " + ", ".join(sorted(set(inside))[:8]) if inside else ""))


def scan_loads(net):
    """SI pins and scan outputs that the net reaches through buffers and inverters."""
    found, outputs, pending, seen = [], [], [net], set()
    while pending:
        net = pending.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        outputs += [bterm.getName() for bterm in net.getBTerms() if bterm.getName().startswith("scan_out")]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            master = iterm.getInst().getMaster().getName()
            if iterm.getMTerm().getName() == "SI":
                found.append(iterm.getInst())
            elif re.match(r"(BUF|INV|HB)", master):
                pending.append(iterm.getInst().findITerm("Y").getNet())
    return found, outputs


def check_chains(block, stage=""):
    """Follow each scan_in pin through SI pins to its scan_out pin. The tree
    stage reorders the chains, so the routed block is traced too."""
    lengths = {}
    for chain in range(CHAINS):
        bterm = block.findBTerm(f"scan_in[{chain}]")
        net = bterm.getNet() if bterm is not None else None
        length, end, seen = 0, "nothing", set()
        while net is not None:
            flops, outputs = scan_loads(net)
            if outputs:
                end = outputs[0]
                break
            if len(flops) != 1 or flops[0].getName() in seen:
                end = f"{len(flops)} scan inputs"
                break
            seen.add(flops[0].getName())
            length += 1
            net = flops[0].findITerm("QN").getNet()
        good = end == f"scan_out[{chain}]" and length > 0
        if good:
            lengths[chain] = length
        check(f"{stage}chain {chain}", good, f"{length} flops to {end}")
    core = [lengths[chain] for chain in range(1, CHAINS) if chain in lengths]
    if len(core) == CHAINS - 1:
        check(f"{stage}chain balance", max(core) - min(core) <= 1, f"clk chains of {min(core)} to {max(core)} flops")
    check(f"{stage}chain count", len(lengths) == CHAINS, f"{len(lengths)} chains stitched")
    plain = [inst.getName() for inst in block.getInsts() if re.match(r"DFF", inst.getMaster().getName())]
    check(f"{stage}scan flops", not plain, f"{len(plain)} flops without scan")


def check_settings(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"FAIL cannot read {path}: {error}")
    settings = dict(re.findall(r"^export\s+(\w+)\s*=\s*(.*?)\s*$", text, re.M))
    check("routing layers", settings.get("MAX_ROUTING_LAYER") == SIGNAL_TOP,
          f"MAX_ROUTING_LAYER = {settings.get('MAX_ROUTING_LAYER')}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--routed", help="routed database, for the M7 reservation and the scan chains after routing")
    args = parser.parse_args()

    try:
        summary = json.load(open(args.summary))
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL cannot read {args.summary}: {error}")
    if "outline" not in summary:
        sys.exit(f"FAIL {args.summary} has no outline")

    _, floorplan = read(args.floorplan)
    percent, width, height = utilization(floorplan)
    check("utilization", abs(percent - UTILIZATION) <= UTILIZATION_TOLERANCE, f"{percent:.2f}% at the floorplan")
    check("outline", abs(width / height - ASPECT) <= ASPECT * ASPECT_TOLERANCE,
          f"core {width:.3f} x {height:.3f} um, ratio {width / height:.4f}")
    rows, sites = height / ROW_HEIGHT, width / SITE_WIDTH
    on_grid = abs(rows - round(rows)) < 1e-6 and abs(sites - round(sites)) < 1e-6 and round(rows) % 2 == 0
    check("row grid", on_grid, f"{rows:.3f} rows of {sites:.3f} sites")

    db, placed = read(args.placed)
    check_macros(placed, floorplan)
    check_pins(placed)
    check_layers(placed, db.getTech())
    check_m7(placed, db.getTech())
    check_chains(placed)
    check_settings(args.config)
    if args.routed:
        routed_db, routed = read(args.routed)
        check_m7(routed, routed_db.getTech())
        check_m7_wires(routed)
        check_chains(routed, "routed ")

    for line in passes:
        print(f"pass  {line}")
    for line in failures:
        print(f"FAIL  {line}")
    print(f"check_floorplan: {len(passes)} passed, {len(failures)} failed")
    sys.exit(1 if failures else 0)


try:
    main()
except SystemExit:
    raise
except Exception as error:
    print(f"FAIL check_floorplan could not finish: {type(error).__name__}: {error}")
    sys.exit(1)

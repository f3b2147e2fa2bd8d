# -----------------------------------------------------------------------------
# floorplan.py: outline, macros, pins, grid and blockages
# -----------------------------------------------------------------------------
# Runs under openroad -python, which provides the odb module.

import argparse
import json
import math
import re
import sys
from pathlib import Path

import odb

# -----------------------------------------------------------------------------
# Kit grid and targets
# -----------------------------------------------------------------------------

ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054
M4_PITCH, M4_OFFSET = 0.048, 0.012
M5_PITCH, M5_OFFSET = 0.048, 0.012
M7_PITCH, M7_OFFSET, M7_WIDTH = 0.064, 0.016, 0.032

MARGIN_ROWS = 4
MARGIN_SITES = 30
TAP_DISTANCE = 25.0
MACRO_HALO = 1.08

BANK_MASTER = "fakeregfile_128x64"
CODEBOOK_MASTER = "fakeram_256x128"

UNIT_PATTERNS = [
    ("west", r"^u_snapshot_rx\b"),
    ("lane", r"^g_lane\\?\[(\d+)"),
    ("centre", r"^(u_vector_file|u_normalizer|u_sequencer)\b"),
    ("east", r"^(u_quantizer|u_reg_port|u_result_port|g_codebook)"),
]


def snap(value, pitch, offset=0.0, mode=round):
    return offset + mode((value - offset) / pitch) * pitch


def um(value):
    return f"{value:.3f}"


def write_if_changed(path, text):
    """Leave the file's time alone when nothing changed, so that make reruns nothing."""
    if path.exists() and path.read_text() == text:
        return
    path.write_text(text)


# -----------------------------------------------------------------------------
# Design data
# -----------------------------------------------------------------------------


def read_design(path):
    db = odb.dbDatabase.create()
    if odb.read_db(db, str(path)) is None:
        sys.exit(f"floorplan.py: cannot read {path}")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    def area_of(master):
        return master.getWidth() * master.getHeight() / dbu / dbu

    areas = {"west": 0.0, "centre": 0.0, "east": 0.0, "glue": 0.0}
    lanes = {}
    macros = []
    flops = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        name = inst.getName()
        if master.isBlock():
            macros.append((name, master.getName(), master.getWidth() / dbu, master.getHeight() / dbu))
            continue
        found = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", master.getName())
        if found:
            # Scan replacement after the floorplan swaps each flop for its SDFH twin.
            twin = db.findMaster(f"SDFHx{found[1]}_ASAP7_75t_{found[2]}")
            if twin is None:
                sys.exit(f"floorplan.py: no scan twin for {master.getName()}")
            master = twin
        if re.match(r"(DFFHQN|SDFH)x", master.getName()):
            flops += 1
        area = area_of(master)
        for unit, pattern in UNIT_PATTERNS:
            matched = re.match(pattern, name)
            if matched and unit == "lane":
                lanes[int(matched[1])] = lanes.get(int(matched[1]), 0.0) + area
                break
            if matched:
                areas[unit] += area
                break
        else:
            areas["glue"] += area

    tap = db.findMaster("TAPCELL_ASAP7_75t_L")
    if tap is None:
        sys.exit("floorplan.py: no tap cell master")
    return {"areas": areas, "lanes": lanes, "macros": sorted(macros), "flops": flops,
            "tap_area": area_of(tap), "instances": len(block.getInsts())}


# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------


def outline(design, utilization, rows=None):
    """Core of an even row count and 7.5 sites a row, which makes it exactly 3:2."""
    cells = sum(design["areas"].values()) + sum(design["lanes"].values())
    macros = sum(width * height for _, _, width, height in design["macros"])

    def used(row_count):
        width = 7.5 * row_count * SITE_WIDTH
        taps = row_count * (2 + math.floor(width / TAP_DISTANCE))
        return cells + macros + taps * design["tap_area"]

    if rows is None:
        rows = 2 * round(math.sqrt(used(400) / utilization / (ROW_HEIGHT * 7.5 * SITE_WIDTH)) / 2)
        for _ in range(4):
            rows = 2 * round(math.sqrt(used(rows) / utilization / (ROW_HEIGHT * 7.5 * SITE_WIDTH)) / 2)
    if rows % 2:
        sys.exit(f"floorplan.py: {rows} rows is not an even count")
    sites = rows * 15 // 2
    core_w, core_h = sites * SITE_WIDTH, rows * ROW_HEIGHT
    margin_x, margin_y = MARGIN_SITES * SITE_WIDTH, MARGIN_ROWS * ROW_HEIGHT
    return {"rows": rows, "sites": sites, "core_w": core_w, "core_h": core_h,
            "core_x0": margin_x, "core_y0": margin_y,
            "die_w": core_w + 2 * margin_x, "die_h": core_h + 2 * margin_y,
            "cell_area": cells, "macro_area": macros, "used_area": used(rows),
            "utilization": used(rows) / (core_w * core_h)}


# -----------------------------------------------------------------------------
# Regions and macros
# -----------------------------------------------------------------------------


def index_of(name):
    found = re.search(r"\[(\d+)\\?\]", name)
    if not found:
        sys.exit(f"floorplan.py: no index in macro name {name}")
    return int(found[1])


def regions(design, shape, density):
    """x extents of the strips, each sized for its cells at the target density."""
    height = shape["core_h"]
    x0 = shape["core_x0"]
    x1 = x0 + shape["core_w"]
    areas = design["areas"]
    codebooks = [m for m in design["macros"] if m[1] == CODEBOOK_MASTER]
    banks = [m for m in design["macros"] if m[1] == BANK_MASTER]
    if len(codebooks) != 2 or len(banks) != 4:
        sys.exit(f"floorplan.py: expected 4 banks and 2 codebooks, found {len(banks)} and {len(codebooks)}")
    cb_w, cb_h = codebooks[0][2], codebooks[0][3]
    bank_w, bank_h = banks[0][2], banks[0][3]

    # Hold buffers for about 140 inputs, five each, in front of the pins
    pin_room = 5.0
    channel = 10.0

    west_w = max(6.0, areas["west"] / (density * height))
    east_w = max(6.0, (areas["east"] + areas["glue"]) / (density * height))
    zone_w = pin_room + cb_w + channel + cb_w + MACRO_HALO
    lane_x0 = x0 + west_w
    zone_x0 = x1 - east_w - zone_w
    lane_x1 = zone_x0

    lane_free = (lane_x1 - lane_x0) * height - 4 * (bank_w + MACRO_HALO) * (bank_h + MACRO_HALO)
    lane_cells = sum(design["lanes"].values()) + areas["centre"]
    return {
        "west": [x0, lane_x0], "lanes": [lane_x0, lane_x1], "codebooks": [zone_x0, zone_x0 + zone_w],
        "east": [zone_x0 + zone_w, x1],
        "density": {"west": areas["west"] / (west_w * height),
                    "lanes": lane_cells / lane_free,
                    "east": (areas["east"] + areas["glue"]) / (east_w * height)},
        "pin_room": pin_room, "channel": channel,
    }


def place_macros(design, shape, strips):
    """Banks at the ends of the lane array facing their lanes, codebooks facing west."""
    bottom = shape["core_y0"]
    top = shape["core_y0"] + shape["core_h"]
    lane_x0, lane_x1 = strips["lanes"]
    placed = []
    for name, master, width, height in design["macros"]:
        index = index_of(name)
        if master == BANK_MASTER:
            # Lanes 0 and 1 sit in the north half, 2 and 3 in the south half;
            # even lanes at the west end, odd lanes at the east end.
            north = index < 2
            west = index % 2 == 0
            x = snap(lane_x0, SITE_WIDTH, mode=math.ceil) if west else snap(lane_x1 - width, SITE_WIDTH, mode=math.floor)
            orient = "MY" if west else "R0"
        elif master == CODEBOOK_MASTER:
            north = index == 0
            x = strips["codebooks"][0] + strips["pin_room"]
            if not north:
                x += width + strips["channel"]
            x = snap(x, SITE_WIDTH)
            orient = "R0"
        else:
            sys.exit(f"floorplan.py: unexpected macro {master}")
        # Pins on M4 land on tracks when the origin is on the 48 nm grid.
        y = snap(top - height, M4_PITCH, mode=math.floor) if north else snap(bottom, M4_PITCH, mode=math.ceil)
        placed.append({"name": name, "master": master, "x": x, "y": y, "w": width, "h": height,
                       "orient": orient, "pins": "east" if orient == "MY" else "west"})
    return placed


def macros_tcl(placed):
    lines = ["# Generated by flow/floorplan.py from the synthesized netlist", ""]
    lines += ["# Macros", "set block [ord::get_db_block]"]
    for macro in placed:
        lines.append(f"place_macro -macro_name {{{macro['name']}}} -location {{{um(macro['x'])} {um(macro['y'])}}} "
                     f"-orientation {macro['orient']} -exact")
    lines += ["", "# Room for hold buffers on the pin side of each macro"]
    for macro in placed:
        depth = 4.0
        if macro["pins"] == "west":
            box = (macro["x"] - depth, macro["y"], macro["x"], macro["y"] + macro["h"])
        else:
            box = (macro["x"] + macro["w"], macro["y"], macro["x"] + macro["w"] + depth, macro["y"] + macro["h"])
        lines.append("set blockage [odb::dbBlockage_create $block " + " ".join(str(round(v * 1000)) for v in box) + "]")
        lines.append("$blockage setMaxDensity 40")
    lines += ["", "foreach inst [$block getInsts] {",
              "  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }", "}", ""]
    return "\n".join(lines)


# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------


def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


def pins_tcl(shape):
    die_w, die_h = shape["die_w"], shape["die_h"]
    lines = ["# Generated by flow/floorplan.py", ""]

    def column(names, centre, pitch_tracks, x, layer):
        pitch = pitch_tracks * M4_PITCH
        first = snap(centre - pitch * (len(names) - 1) / 2, M4_PITCH, M4_OFFSET)
        for k, name in enumerate(names):
            y = first + k * pitch
            lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{um(x)} {um(y)}}} "
                         "-pin_size {0.192 0.024} -force_to_die_boundary")

    # West: snapshot stream at mid height, handshake in the middle
    lines.append("# West: snapshot stream")
    stream = bus("s_axis_tdata", 48) + ["s_axis_tvalid", "s_axis_tlast", "s_axis_tready"] + bus("s_axis_tdata", 96)[48:]
    column(stream, die_h / 2, 8, 0.096, "M4")

    # East: results in the north half, register port in the south half
    lines += ["", "# East: results"]
    results = ["res_valid", "res_chain"] + bus("res_index", 8) + bus("res_gain", 24) + bus("res_phase", 96)
    column(results, die_h * 0.73, 8, die_w - 0.096, "M4")
    lines += ["", "# East: register port"]
    register = ["reg_req", "reg_write", "reg_ack"] + bus("reg_addr", 12) + bus("reg_wdata", 32) + bus("reg_rdata", 32)
    column(register, die_h * 0.25, 12, die_w - 0.096, "M4")

    # South: clocks and resets near the centre, each scan pair under its chain
    lines += ["", "# South: clocks, resets and scan"]
    core_x0, core_w = shape["core_x0"], shape["core_w"]
    south = {"clk": 0.50, "rst_n": 0.51, "scan_en": 0.49, "test_mode": 0.48,
             "cfg_clk": 0.92, "cfg_rst_n": 0.93, "scan_in[0]": 0.95, "scan_out[0]": 0.97}
    for chain in range(1, 8):
        south[f"scan_in[{chain}]"] = (chain - 1 + 0.15) / 7 * 0.88
        south[f"scan_out[{chain}]"] = (chain - 1 + 0.85) / 7 * 0.88
    for name, share in south.items():
        x = snap(core_x0 + share * core_w, M5_PITCH, M5_OFFSET)
        lines.append(f"place_pin -pin_name {{{name}}} -layer M5 -location {{{um(x)} 0.096}} "
                     "-pin_size {0.024 0.192} -force_to_die_boundary")
    lines.append("")
    return "\n".join(lines)


# -----------------------------------------------------------------------------
# M7 reservation and power grid
# -----------------------------------------------------------------------------


M7_PERIOD_TRACKS = 96
M7_RESERVED_TRACKS = 32


def m7_stripes(shape):
    """Stripes of 32 tracks every 96, shifted to come nearest one third of the die's tracks."""
    tracks = math.floor((shape["die_w"] - M7_OFFSET) / M7_PITCH) + 1

    def stripes_from(start):
        found = []
        for begin in range(start - M7_PERIOD_TRACKS, tracks, M7_PERIOD_TRACKS):
            low, high = max(begin, 0), min(begin + M7_RESERVED_TRACKS, tracks)
            if high > low:
                found.append((low, high))
        return found

    def score(start):
        found = stripes_from(start)
        reserved = sum(high - low for low, high in found)
        return abs(reserved / tracks - 1 / 3), abs(found[0][0] - (tracks - found[-1][1]))

    best = min(range(M7_PERIOD_TRACKS), key=score)
    return tracks, stripes_from(best)


def blockages_tcl(shape):
    tracks, stripes = m7_stripes(shape)
    reserved = sum(high - low for low, high in stripes)
    lines = ["# Generated by flow/floorplan.py", "",
             f"# M7 reservation: {reserved} of {tracks} tracks in {len(stripes)} stripes",
             "set block [ord::get_db_block]",
             "set m7 [[ord::get_db_tech] findLayer M7]"]
    top = round(shape["die_h"] * 1000)
    for low, high in stripes:
        x1 = round((M7_OFFSET + low * M7_PITCH - M7_WIDTH / 2) * 1000)
        x2 = round((M7_OFFSET + (high - 1) * M7_PITCH + M7_WIDTH / 2) * 1000)
        lines.append(f"odb::dbObstruction_create $block $m7 {x1} 0 {x2} {top}")
    lines.append("")
    return "\n".join(lines), {"tracks": tracks, "reserved": reserved, "stripes": len(stripes)}


def pdn_tcl(shape):
    tracks, stripes = m7_stripes(shape)
    # M7 straps sit in the free bands between reserved stripes, power and
    # ground in alternate bands.
    gaps = [(stripes[k][1], stripes[k + 1][0]) for k in range(len(stripes) - 1)]
    period = M7_PERIOD_TRACKS * M7_PITCH
    first_gap = gaps[0]
    gap_centre = M7_OFFSET + (first_gap[0] + first_gap[1] - 1) / 2 * M7_PITCH
    m7_width = 0.288
    m7_offset = gap_centre - m7_width / 2 - shape["core_x0"]
    while m7_offset < 0:
        m7_offset += 2 * period
    return f"""# Generated by flow/floorplan.py

# Supplies
add_global_connection -net VDD -inst_pattern {{.*}} -pin_pattern {{^VDD$}} -power
add_global_connection -net VSS -inst_pattern {{.*}} -pin_pattern {{^VSS$}} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid: M1 and M2 rails, M5 and M6 straps, M7 in the free
# bands only, M8 and M9 straps as the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width {m7_width} -spacing {um(period - m7_width)} -pitch {um(2 * period)} -offset {um(m7_offset)}
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0
add_pdn_connect -grid core -layers {{M1 M2}}
add_pdn_connect -grid core -layers {{M2 M5}}
add_pdn_connect -grid core -layers {{M5 M6}}
# The generated V6 and V8 arrays stand closer than the deck allows, so their
# cut pitch is given.
add_pdn_connect -grid core -layers {{M6 M7}} -cut_pitch 0.078
add_pdn_connect -grid core -layers {{M7 M8}}
add_pdn_connect -grid core -layers {{M8 M9}} -cut_pitch 0.114

# SRAMs: M5 straps across their M4 supply pins
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {{{BANK_MASTER} {CODEBOOK_MASTER}}} \\
  -orient {{R0 MY}} -halo {{{MACRO_HALO} {MACRO_HALO} {MACRO_HALO} {MACRO_HALO}}} -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.4 -offset 0.6
add_pdn_connect -grid macros -layers {{M4 M5}}
add_pdn_connect -grid macros -layers {{M5 M6}}
"""


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True, help="1_synth.odb")
    parser.add_argument("--out", required=True)
    parser.add_argument("--utilization", type=float, default=0.53)
    parser.add_argument("--density", type=float, default=0.60)
    parser.add_argument("--rows", type=int, help="fix the outline at this row count")
    parser.add_argument("--outline-only", action="store_true",
                        help="write only the outline and pins, for the first sizing")
    args = parser.parse_args()

    design = read_design(args.synth)
    shape = outline(design, args.utilization, args.rows)
    strips = regions(design, shape, args.density)
    placed = place_macros(design, shape, strips)
    blockages, reservation = blockages_tcl(shape)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    die = f"0 0 {um(shape['die_w'])} {um(shape['die_h'])}"
    core = (f"{um(shape['core_x0'])} {um(shape['core_y0'])} {um(shape['core_x0'] + shape['core_w'])} "
            f"{um(shape['core_y0'] + shape['core_h'])}")
    write_if_changed(out / "outline.mk", f"# Generated by flow/floorplan.py\nexport DIE_AREA  = {die}\nexport CORE_AREA = {core}\n")
    write_if_changed(out / "pins.tcl", pins_tcl(shape))
    if args.outline_only:
        print(f"floorplan: outline {um(shape['core_w'])} x {um(shape['core_h'])} um core from {args.synth}")
        return
    write_if_changed(out / "macros.tcl", macros_tcl(placed))
    write_if_changed(out / "blockages.tcl", blockages)
    write_if_changed(out / "pdn.tcl", pdn_tcl(shape))
    summary = {"outline": shape, "regions": strips, "macros": placed, "m7": reservation,
               "areas": design["areas"], "lanes": design["lanes"], "flops": design["flops"],
               "instances": design["instances"], "utilization_target": args.utilization}
    write_if_changed(out / "floorplan.json", json.dumps(summary, indent=2) + "\n")

    print(f"floorplan: {design['instances']} cells, {design['flops']} flops, cell area {shape['cell_area']:.0f} um2, "
          f"macros {shape['macro_area']:.0f} um2")
    print(f"floorplan: {shape['rows']} rows x {shape['sites']} sites = {shape['core_w']:.2f} x {shape['core_h']:.2f} um core, "
          f"utilization {100 * shape['utilization']:.1f}%")
    for name in ("west", "lanes", "codebooks", "east"):
        low, high = strips[name]
        density = strips["density"].get(name)
        print(f"floorplan: {name:10s} x {low:6.1f} to {high:6.1f} um" + (f", density {100 * density:.0f}%" if density else ""))
    print(f"floorplan: M7 {reservation['reserved']} of {reservation['tracks']} tracks reserved "
          f"({100 * reservation['reserved'] / reservation['tracks']:.1f}%)")


main()

#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# vt_mix.py: SLVT share of the standard cells
# -----------------------------------------------------------------------------

import argparse
import collections
import gzip
import re
import sys

LIMIT_PERCENT = 35.0

# Physical-only cells carry no logic and are left out of both counts.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL = re.compile(r"\b(\w+)_ASAP7_75t_(SL|L|R|SRAM)\b")


def fail(message):
    print(f"vt_mix: FAIL {message}")
    sys.exit(1)


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def netlist_cells(text):
    # Verilog instance lines start with the cell name.
    return re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S", text, re.MULTILINE)


def def_cells(text):
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if section is None:
        fail("no COMPONENTS section in the DEF")
    return re.findall(r"^\s*-\s+\S+\s+(\w+_ASAP7_75t_\w+)", section.group(1), re.MULTILINE)


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells")
    parser.add_argument("file", help="Verilog netlist or DEF (optionally .gz)")
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT, help="percent")
    arguments = parser.parse_args()

    text = read_text(arguments.file)
    is_def = re.search(r"^\s*DESIGN\s+\S+\s*;", text, re.MULTILINE) is not None
    names = def_cells(text) if is_def else netlist_cells(text)

    flavours = collections.Counter()
    excluded = 0
    for name in names:
        match = CELL.fullmatch(name)
        if match is None:
            fail(f"unparsed cell name {name}")
        if PHYSICAL.match(match.group(1)):
            excluded += 1
            continue
        flavours[match.group(2)] += 1

    total = sum(flavours.values())
    if total == 0:
        fail(f"no ASAP7 standard cell found in {arguments.file}")
    share = 100.0 * flavours["SL"] / total
    print(f"{arguments.file}: {total} standard cells "
          f"(LVT {flavours['L']}, SLVT {flavours['SL']}, RVT {flavours['R']}, SRAM {flavours['SRAM']}), "
          f"{excluded} tap, fill and decap cells left out")
    print(f"FIGURE slvt_percent {share:.2f}")
    if share > arguments.limit:
        fail(f"SLVT {share:.2f}% > {arguments.limit:.0f}%")
    print(f"vt_mix: PASS SLVT {share:.2f}% <= {arguments.limit:.0f}%")


if __name__ == "__main__":
    main()

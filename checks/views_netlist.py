# -----------------------------------------------------------------------------
# views_netlist.py: hand-off netlists against the routed database
# -----------------------------------------------------------------------------
# Runs under openroad -python, which provides the odb module.

import argparse
import collections
import os
import re
import sys

import odb

KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "supply0", "supply1", "reg", "tri"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\[[^\]]*\]|\S")

failures = []
passes = []


def check(name, good, detail):
    (passes if good else failures).append(f"{name}: {detail}")


def parse_netlist(path, top):
    """Port bits and the number of instances of each cell in the top module."""
    if not os.path.isfile(path):
        sys.exit(f"views_netlist: FAIL cannot read {path}: no such file")
    text = open(path).read()
    start = re.search(r"^module\s+" + re.escape(top) + r"\b", text, re.M)
    if start is None:
        sys.exit(f"views_netlist: FAIL {path} has no module {top}")
    end = text.find("endmodule", start.end())
    if end < 0:
        sys.exit(f"views_netlist: FAIL {path}: module {top} has no end")
    body = text[start.end():end]
    header_end = body.find(";")
    ports = {}
    cells = collections.Counter()
    statement = []
    for token in TOKEN.findall(body[header_end + 1:]):
        if token != ";":
            statement.append(token)
            continue
        if not statement:
            continue
        head = statement[0]
        if head in ("input", "output", "inout"):
            width = None
            for word in statement[1:]:
                if word.startswith("["):
                    width = word
                elif word != ",":
                    name = word[1:] if word.startswith("\\") else word
                    if width:
                        high, low = (int(value) for value in width.strip("[]").split(":"))
                        for bit in range(min(high, low), max(high, low) + 1):
                            ports[f"{name}[{bit}]"] = head
                    else:
                        ports[name] = head
        elif head not in KEYWORDS:
            if len(statement) < 3 or statement[2] != "(":
                sys.exit(f"views_netlist: FAIL {path}: cannot parse the statement {' '.join(statement[:6])}")
            cells[head] += 1
        statement = []
    if statement:
        sys.exit(f"views_netlist: FAIL {path}: unfinished statement {' '.join(statement[:6])}")
    return ports, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--timing", required=True, help="netlist without supply pins and physical cells")
    parser.add_argument("--lvs", required=True, help="netlist with supply pins and physical cells")
    args = parser.parse_args()

    if not os.path.isfile(args.db):
        sys.exit(f"views_netlist: FAIL cannot read {args.db}: no such file")
    db = odb.dbDatabase.create()
    odb.read_db(db, args.db)
    if db.getChip() is None or db.getChip().getBlock() is None:
        sys.exit(f"views_netlist: FAIL {args.db} holds no block")
    block = db.getChip().getBlock()

    # Physical cells have supply pins only.
    all_cells = collections.Counter()
    physical = set()
    for inst in block.getInsts():
        master = inst.getMaster()
        all_cells[master.getName()] += 1
        if all(mterm.getSigType() in ("POWER", "GROUND") for mterm in master.getMTerms()):
            physical.add(master.getName())
    logic_cells = collections.Counter({name: count for name, count in all_cells.items() if name not in physical})
    directions = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
    all_ports = {bterm.getName(): directions[bterm.getIoType()] for bterm in block.getBTerms()}
    signal_ports = {name: direction for name, direction in all_ports.items()
                    if block.findBTerm(name).getSigType() not in ("POWER", "GROUND")}

    for label, path, cells, ports in (("timing", args.timing, logic_cells, signal_ports),
                                      ("LVS", args.lvs, all_cells, all_ports)):
        found_ports, found_cells = parse_netlist(path, block.getName())
        differ = sorted(name for name in set(cells) | set(found_cells) if cells[name] != found_cells[name])
        check(f"{label} cells", not differ and sum(cells.values()) > 0,
              f"{sum(found_cells.values())} instances of {len(found_cells)} cells, database {sum(cells.values())}"
              + (f"; differ: " + ", ".join(f"{name} {found_cells[name]} for {cells[name]}" for name in differ[:5]) if differ else ""))
        missing = sorted(set(ports) - set(found_ports))
        extra = sorted(set(found_ports) - set(ports))
        turned = sorted(name for name in set(ports) & set(found_ports) if ports[name] != found_ports[name])
        check(f"{label} ports", not missing and not extra and not turned,
              f"{len(found_ports)} port bits, database {len(ports)}; missing {missing[:5]}, extra {extra[:5]}, direction {turned[:5]}")

    print(f"views_netlist: physical cells {', '.join(sorted(physical))}: "
          f"{sum(all_cells[name] for name in physical)} instances")
    for line in passes:
        print(f"pass  {line}")
    for line in failures:
        print(f"FAIL  {line}")
    print(f"views_netlist: {'FAIL' if failures else 'PASS'} {len(passes)} passed, {len(failures)} failed")
    sys.exit(1 if failures else 0)


try:
    main()
except SystemExit:
    raise
except Exception as error:
    print(f"views_netlist: FAIL could not finish: {type(error).__name__}: {error}")
    sys.exit(1)

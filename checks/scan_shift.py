#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_shift.py: shift simulation through every scan chain
# -----------------------------------------------------------------------------

import argparse
import glob
import os
import random
import re
import subprocess
import sys

CHAINS = 8
EXTRA_BITS = 64
PERIOD_NS = 10
KIT_FILES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
FLAVOURS = ("L", "SL")

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[\w\[\]]+)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]]+)\s*;", re.MULTILINE)


def fail(message):
    print(f"scan_shift: FAIL {message}")
    sys.exit(1)


def run(command, log_path, timeout):
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"{command[0]} did not finish: {error}")
    with open(log_path) as log:
        text = log.read()
    return result.returncode, text


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

def netlist_from_database(database, work, openroad):
    script = os.path.join(work, "write_netlist.tcl")
    netlist = os.path.join(work, "scan_netlist.v")
    with open(script, "w") as handle:
        handle.write(f"read_db {{{database}}}\nwrite_verilog {{{netlist}}}\n")
    code, _ = run([openroad, "-no_init", "-exit", script], os.path.join(work, "write_netlist.log"), 600)
    if code != 0 or not os.path.exists(netlist):
        fail(f"openroad could not write a netlist from {database}")
    return netlist


def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    start = re.search(r"^module\s+beam_refine\b", text, re.MULTILINE)
    if start is None:
        fail(f"no module beam_refine in {path}")
    text = text[start.start():]
    text = text[:text.index("endmodule")]

    drivers = {}
    cells = {}
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body) if net}
        cells[name] = (cell, pins)
        for pin in ("Y", "QN", "Q"):
            if pin in pins:
                drivers[pins[pin]] = name
    aliases = {left.strip(): right.strip() for left, right in ASSIGN.findall(text)}
    if not cells:
        fail(f"no cell instance parsed in {path}")
    return cells, drivers, aliases


def trace_chain(chain, cells, drivers, aliases):
    # Walk back from scan_out through buffers, inverters and scan flops.
    net = f"scan_out[{chain}]"
    flops = []
    inversions = 0
    while net != f"scan_in[{chain}]":
        if net in aliases:
            net = aliases[net]
            continue
        if net not in drivers:
            fail(f"chain {chain}: net {net} has no driver after {len(flops)} flops")
        name = drivers[net]
        cell, pins = cells[name]
        if cell.startswith("SDFH"):
            flops.append(name)
            inversions += 1
            net = pins.get("SI", "")
        elif re.match(r"^(BUF|HB)", cell):
            net = pins.get("A", "")
        elif cell.startswith("INV"):
            inversions += 1
            net = pins.get("A", "")
        else:
            fail(f"chain {chain}: {cell} {name} drives the chain")
        if len(flops) > len(cells):
            fail(f"chain {chain}: loop in the chain")
    return flops, inversions % 2


# -----------------------------------------------------------------------------
# Simulation files
# -----------------------------------------------------------------------------

def write_cell_library(flow_home, work):
    # The kit ships Verilog for its RVT cells only; the same functions are
    # renamed here to the flavours that the netlist uses.
    folder = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    sources = []
    for group in KIT_FILES:
        found = sorted(glob.glob(os.path.join(folder, f"asap7sc7p5t_{group}_RVT_*.v")))
        if not found:
            fail(f"no kit cell model for {group} under {folder}")
        sources.append(found[-1])
    sources.append(os.path.join(folder, "empty.v"))
    library = os.path.join(work, "cells.v")
    with open(library, "w") as output:
        for flavour in FLAVOURS:
            for source in sources:
                with open(source) as handle:
                    output.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", handle.read()))
                    output.write("\n")
    return library


def write_bench(work, lengths, parities, seed):
    total = max(lengths) + EXTRA_BITS
    generator = random.Random(seed)
    patterns = [[generator.randint(0, 1) for _ in range(total)] for _ in range(CHAINS)]
    bench = os.path.join(work, "scan_shift_tb.sv")
    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        "  reg clock = 1'b0;",
        "  reg [7:0] scan_in = 8'h00;",
        "  wire [7:0] scan_out;",
        "  integer errors [0:7];",
        "  integer compared [0:7];",
        "  integer unknown [0:7];",
        f"  reg [{total - 1}:0] pattern [0:7];",
        f"  integer length [0:7];",
        f"  reg parity [0:7];",
        "  integer cycle;",
        "  integer k;",
        "  beam_refine dut (",
        "    .clk (clock), .cfg_clk (clock), .rst_n (1'b1), .cfg_rst_n (1'b1),",
        "    .scan_en (1'b1), .test_mode (1'b1), .scan_in (scan_in), .scan_out (scan_out),",
        "    .s_axis_tdata (96'h0), .s_axis_tvalid (1'b0), .s_axis_tlast (1'b0),",
        "    .reg_req (1'b0), .reg_write (1'b0), .reg_addr (12'h0), .reg_wdata (32'h0));",
        "  initial begin",
    ]
    for chain in range(CHAINS):
        bits = "".join(str(bit) for bit in reversed(patterns[chain]))
        lines.append(f"    pattern[{chain}] = {total}'b{bits};")
        lines.append(f"    length[{chain}] = {lengths[chain]};")
        lines.append(f"    parity[{chain}] = 1'b{parities[chain]};")
        lines.append(f"    errors[{chain}] = 0; compared[{chain}] = 0; unknown[{chain}] = 0;")
    lines += [
        f"    for (cycle = 0; cycle < {total}; cycle = cycle + 1) begin",
        "      for (k = 0; k < 8; k = k + 1) scan_in[k] = pattern[k][cycle];",
        f"      #{PERIOD_NS / 2} clock = 1'b1;",
        f"      #{PERIOD_NS / 2} clock = 1'b0;",
        "      for (k = 0; k < 8; k = k + 1) begin",
        "        if (cycle >= length[k] - 1) begin",
        "          compared[k] = compared[k] + 1;",
        "          if (scan_out[k] !== 1'b0 && scan_out[k] !== 1'b1) unknown[k] = unknown[k] + 1;",
        "          else if (scan_out[k] !== (pattern[k][cycle - length[k] + 1] ^ parity[k])) errors[k] = errors[k] + 1;",
        "        end",
        "      end",
        "    end",
        "    for (k = 0; k < 8; k = k + 1)",
        "      $display(\"RESULT %0d %0d %0d %0d\", k, compared[k], errors[k], unknown[k]);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    with open(bench, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return bench


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="scan shift simulation of the scan-inserted netlist")
    parser.add_argument("netlist", help="placed or routed netlist (.v) or database (.odb)")
    parser.add_argument("--work", default="build/checks/scan_shift", help="scratch folder")
    parser.add_argument("--models", nargs="*", default=sorted(glob.glob("tb/models/*.sv")), help="macro models")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad"))
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    if not os.path.exists(arguments.netlist):
        fail(f"cannot read {arguments.netlist}")
    netlist = arguments.netlist
    if netlist.endswith(".odb"):
        netlist = netlist_from_database(netlist, arguments.work, arguments.openroad)

    cells, drivers, aliases = read_netlist(netlist)
    scan_flops = sum(1 for cell, _ in cells.values() if cell.startswith("SDFH"))
    lengths = []
    parities = []
    on_chains = set()
    for chain in range(CHAINS):
        flops, parity = trace_chain(chain, cells, drivers, aliases)
        if not flops:
            fail(f"chain {chain} holds no scan flop")
        lengths.append(len(flops))
        parities.append(parity)
        on_chains.update(flops)
    print(f"{netlist}: {scan_flops} scan flops, {len(on_chains)} on the chains")
    if len(on_chains) != scan_flops:
        fail(f"{scan_flops - len(on_chains)} scan flops are on no chain")

    library = write_cell_library(arguments.flow_home, arguments.work)
    bench = write_bench(arguments.work, lengths, parities, arguments.seed)
    image = os.path.join(arguments.work, "scan_shift.vvp")
    code, text = run(["iverilog", "-g2012", "-o", image, "-s", "scan_shift_tb", bench, netlist, library,
                      *arguments.models], os.path.join(arguments.work, "compile.log"), 1800)
    if code != 0:
        fail(f"iverilog failed, see {arguments.work}/compile.log")
    code, text = run(["vvp", "-n", image], os.path.join(arguments.work, "simulate.log"), 3600)

    results = {}
    for chain, compared, errors, unknown in re.findall(r"^RESULT (\d+) (\d+) (\d+) (\d+)$", text, re.MULTILINE):
        results[int(chain)] = (int(compared), int(errors), int(unknown))
    if code != 0 or len(results) != CHAINS:
        fail(f"simulation gave no result for every chain, see {arguments.work}/simulate.log")

    print(f"{'chain':>5} {'flops':>6} {'parity':>6} {'bits':>6} {'wrong':>6} {'X':>6}")
    bad = 0
    for chain in range(CHAINS):
        compared, errors, unknown = results[chain]
        print(f"{chain:>5} {lengths[chain]:>6} {'invert' if parities[chain] else 'same':>6} "
              f"{compared:>6} {errors:>6} {unknown:>6}")
        if compared == 0 or errors or unknown:
            bad += 1
    print(f"FIGURE scan_chain_max_length {max(lengths)}")
    if bad:
        fail(f"{bad} chains did not shift their pattern")
    print(f"scan_shift: PASS {CHAINS} chains, {sum(lengths)} flops, longest {max(lengths)}")


if __name__ == "__main__":
    main()

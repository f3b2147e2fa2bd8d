#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_patch.py: functional patch from changed register cones
# -----------------------------------------------------------------------------

import argparse
import collections
import gzip
import json
import pathlib
import re
import subprocess
import sys
import threading
import zlib

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram|fakeregfile)")
MACRO      = re.compile(r"^(fakeram|fakeregfile)")


# -----------------------------------------------------------------------------
# Cell pins from the LEF views
# -----------------------------------------------------------------------------

def lef_pins(paths):
    pins = {}
    for path in paths:
        macro = None
        pin = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pins[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                pins[macro][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return pins


def write_stub(pins, path):
    lines = []
    for macro, directions in sorted(pins.items()):
        ports = collections.OrderedDict()
        for pin, direction in directions.items():
            match = re.match(r"^(\w+)\[(\d+)\]$", pin)
            base, index = (match.group(1), int(match.group(2))) if match else (pin, None)
            width, _ = ports.get(base, (0, direction))
            ports[base] = (max(width, 0 if index is None else index + 1), direction)
        lines.append(f"(* blackbox *) module {macro} ({', '.join(ports)});")
        for base, (width, direction) in ports.items():
            kind = "output" if direction == "output" else "input"
            span = f" [{width - 1}:0]" if width else ""
            lines.append(f"  {kind}{span} {base};")
        lines.append("endmodule")
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


# -----------------------------------------------------------------------------
# Gate functions from Liberty
# -----------------------------------------------------------------------------

VECTORS = 2048
MASK    = (1 << VECTORS) - 1


def liberty_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as text:
            for line in text:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    expression = re.sub(r"\b([A-Za-z]\w*)\b", r"v['\1']", expression)
                    expression = re.sub(r"\b([01])\b", lambda m: "MASK" if m.group(1) == "1" else "0", expression)
                    functions[(cell, pin)] = eval(f"lambda v: ({expression}) & MASK", {"MASK": MASK})
    return functions


def leaf_value(label):
    seed = zlib.crc32(repr(label).encode())
    return random_bits(seed)


def random_bits(seed):
    import random
    return random.Random(seed).getrandbits(VECTORS)


# -----------------------------------------------------------------------------
# Flat netlist
# -----------------------------------------------------------------------------

def flatten(netlist, stub, out, top):
    script = (f"read_verilog -sv {stub}; read_verilog {netlist}; hierarchy -top {top}; "
              f"setattr -mod -unset keep_hierarchy; flatten -separator /; write_json {out}")
    subprocess.run(["yosys", "-q", "-p", script], check=True)
    return json.loads(pathlib.Path(out).read_text())["modules"][top]


ANONYMOUS = re.compile(r"(^|/)_\d+_$")
BUFFER    = re.compile(r"^(BUF|HB\dx)")


# Synthesis picks drive strength, threshold flavour and buffering by the
# load, so a cone is compared by the function of each gate alone.
def gate_function(kind):
    return re.sub(r"(x\d+[a-z]*|xp\d+)?_ASAP7_75t_\w+$", "", kind)


class Netlist:
    def __init__(self, module, weak=False):
        self.weak = weak
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.drivers = {}
        for name, port in self.ports.items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.drivers[bit] = ("port", name, index, len(port["bits"]))
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) == "output":
                    for index, bit in enumerate(bits):
                        self.drivers[bit] = ("cell", name, pin, index)
        self.keys = {}
        self.values = {}

    def pin_name(self, cell, pin, index):
        width = len(self.cells[cell]["connections"][pin])
        return pin if width == 1 and not MACRO.match(self.cells[cell]["type"]) else f"{pin}[{index}]"

    def endpoints(self):
        found = {}
        for name, cell in self.cells.items():
            kind = cell["type"]
            if not SEQUENTIAL.match(kind):
                continue
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) != "input" or pin in ("CLK", "clk"):
                    continue
                for index, bit in enumerate(bits):
                    found[(name, self.pin_name(name, pin, index))] = bit
        for name, port in self.ports.items():
            if port["direction"] == "output":
                for index, bit in enumerate(port["bits"]):
                    label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                    found[("port", label)] = bit
        return found

    # A cone's key is built from cell types and pins alone, with registers,
    # macros and ports as its named leaves, so that renumbered cells compare
    # equal.
    def key(self, bit):
        stack = [(bit, False)]
        open_bits = set()
        while stack:
            current, expanded = stack.pop()
            if isinstance(current, str) or current in self.keys:
                continue
            if not expanded and current in open_bits:
                sys.exit(f"eco_patch: FAIL, combinational loop through net bit {current}")
            driver = self.drivers.get(current)
            if driver is None:
                self.keys[current] = hash(("undriven",))
                continue
            if driver[0] == "port":
                self.keys[current] = hash(driver)
                continue
            _, name, pin, index = driver
            cell = self.cells[name]
            if SEQUENTIAL.match(cell["type"]):
                label = "anonymous" if self.weak and ANONYMOUS.search(name) else name
                self.keys[current] = hash(("leaf", label, pin, index))
                continue
            inputs = [(in_pin, cell["connections"][in_pin]) for in_pin in sorted(cell["connections"])
                      if cell["port_directions"].get(in_pin) == "input"]
            if not expanded:
                open_bits.add(current)
                stack.append((current, True))
                stack.extend((b, False) for _, bits in inputs for b in bits)
                continue
            if BUFFER.match(cell["type"]) and len(inputs) == 1:
                self.keys[current] = self.value(inputs[0][1][0])
            else:
                self.keys[current] = hash(("cell", gate_function(cell["type"]), pin,
                                           tuple((p, tuple(self.value(b) for b in bits)) for p, bits in inputs)))
            open_bits.discard(current)
        return self.value(bit)

    def value(self, bit):
        return hash(("const", bit)) if isinstance(bit, str) else self.keys[bit]

    # Random vectors on the registers, macro outputs and ports, which are
    # matched by name, give each net a signature of its function.
    def signature(self, bit, functions):
        if isinstance(bit, str):
            return MASK if bit == "1" else 0
        stack = [(bit, False)]
        while stack:
            current, expanded = stack.pop()
            if isinstance(current, str) or current in self.values:
                continue
            driver = self.drivers.get(current)
            if driver is None:
                self.values[current] = leaf_value(("undriven", current))
                continue
            if driver[0] == "port":
                self.values[current] = leaf_value(("port", driver[1], driver[2]))
                continue
            _, name, pin, index = driver
            cell = self.cells[name]
            if SEQUENTIAL.match(cell["type"]):
                self.values[current] = leaf_value(("leaf", name, pin, index))
                continue
            inputs = [(in_pin, cell["connections"][in_pin][0]) for in_pin in cell["connections"]
                      if cell["port_directions"].get(in_pin) == "input"]
            if not expanded:
                stack.append((current, True))
                stack.extend((b, False) for _, b in inputs)
                continue
            function = functions.get((cell["type"], pin))
            if function is None:
                sys.exit(f"eco_patch: FAIL, no Liberty function for {cell['type']} pin {pin}")
            values = {in_pin: (MASK if b == "1" else 0) if isinstance(b, str) else self.values[b]
                      for in_pin, b in inputs}
            self.values[current] = function(values)
        return self.values[bit]

    def reached_from(self, names):
        loads = collections.defaultdict(list)
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) == "input":
                    for index, bit in enumerate(bits):
                        loads[bit].append((name, pin, index))
        port_of = {}
        for name, port in self.ports.items():
            if port["direction"] == "output":
                for index, bit in enumerate(port["bits"]):
                    port_of[bit] = name if len(port["bits"]) == 1 else f"{name}[{index}]"
        stack = [bit for name in names for pin, bits in self.cells[name]["connections"].items()
                 if self.cells[name]["port_directions"].get(pin) == "output" for bit in bits]
        seen = set()
        reached = set()
        while stack:
            bit = stack.pop()
            if bit in seen or isinstance(bit, str):
                continue
            seen.add(bit)
            if bit in port_of:
                reached.add(("port", port_of[bit]))
            for name, pin, index in loads[bit]:
                cell = self.cells[name]
                if SEQUENTIAL.match(cell["type"]):
                    if pin not in ("CLK", "clk"):
                        reached.add((name, self.pin_name(name, pin, index)))
                    continue
                for out_pin, out_bits in cell["connections"].items():
                    if cell["port_directions"].get(out_pin) == "output":
                        stack.extend(out_bits)
        return reached

    def anonymous_flops(self):
        return sorted(name for name, cell in self.cells.items()
                      if SEQUENTIAL.match(cell["type"]) and ANONYMOUS.search(name))

    # A cell that already has the new name takes the old one.
    def rename(self, old, new):
        moved = self.cells.pop(old)
        if new in self.cells:
            self.cells[old] = self.cells.pop(new)
        self.cells[new] = moved
        for bit, driver in self.drivers.items():
            if driver[0] == "cell" and driver[1] in (old, new):
                self.drivers[bit] = ("cell", new if driver[1] == old else old) + driver[2:]

    def cone(self, bit):
        cells = set()
        stack = [bit]
        seen = set()
        while stack:
            current = stack.pop()
            if isinstance(current, str) or current in seen:
                continue
            seen.add(current)
            driver = self.drivers.get(current)
            if driver is None or driver[0] == "port":
                continue
            name = driver[1]
            cell = self.cells[name]
            if SEQUENTIAL.match(cell["type"]) or name in cells:
                continue
            cells.add(name)
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) == "input":
                    stack.extend(bits)
        return cells


# -----------------------------------------------------------------------------
# Patch
# -----------------------------------------------------------------------------

def unit_of(name, cell):
    if "/" in name:
        return name.split("/")[0]
    source = cell.get("attributes", {}).get("src", "")
    match = re.search(r"rtl/(\w+)\.sv", source)
    return f"u_{match.group(1)}" if match else "top"


def new_name(name):
    head, _, tail = name.rpartition("/")
    tail = "eco" + tail.strip("_") if re.match(r"^_\d+_$", tail) else "eco_" + tail
    return f"{head}/{tail}" if head else tail


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="synthesized netlist of the routed database")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True, help="patch for eco.tcl")
    parser.add_argument("--top", default="beam_refine")
    args = parser.parse_args()

    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    stub = work / "cells_stub.v"
    write_stub(lef_pins(args.lef), stub)
    base_module = flatten(args.base, stub, work / "base.json", args.top)
    patched_module = flatten(args.patched, stub, work / "patched.json", args.top)

    # Register copies that synthesis made carry only a number, which the
    # patched netlist renumbers. Each takes the base name of the copy whose
    # cone is the same, with the numbered registers as unnamed leaves.
    base_weak = Netlist(base_module, weak=True)
    patched_weak = Netlist(patched_module, weak=True)
    by_cone = collections.defaultdict(list)
    for name in base_weak.anonymous_flops():
        by_cone[base_weak.key(base_weak.cells[name]["connections"]["D"][0])].append(name)
    renames = {}
    for name in patched_weak.anonymous_flops():
        found = by_cone.get(patched_weak.key(patched_weak.cells[name]["connections"]["D"][0]), [])
        if len(found) == 1 and found[0] not in renames.values():
            renames[name] = found[0]
    base = Netlist(base_module)
    patched = Netlist(patched_module)
    for old, new in renames.items():
        if old != new:
            print(f"eco_patch: register copy {old} is {new} of the base netlist")
            patched.rename(old, new)

    base_ends = base.endpoints()
    patched_ends = patched.endpoints()
    lost = sorted(set(base_ends) - set(patched_ends))
    if lost:
        for end in lost:
            print(f"eco_patch: endpoint {end[0]}/{end[1]} of the base netlist is gone", file=sys.stderr)
        sys.exit("eco_patch: FAIL, registers or pins of the base netlist are missing")

    # An endpoint is touched when it reads a new register, or when its
    # function differs on any of the random vectors. Random vectors seldom
    # meet a wide equality, so one that differs on none is taken as
    # unchanged only until the sign-off equivalence check has proved it on
    # the patched layout.
    functions = liberty_functions(args.liberty)
    added = [name for name, cell in patched.cells.items()
             if SEQUENTIAL.match(cell["type"]) and name not in base.cells]
    readers = patched.reached_from(added)
    touched = []
    for end, bit in sorted(patched_ends.items()):
        if end not in base_ends:
            touched.append((end, bit, "new"))
        elif end in readers:
            touched.append((end, bit, "reads"))
        elif patched.signature(bit, functions) != base.signature(base_ends[end], functions):
            touched.append((end, bit, "changed"))

    # New registers and the cells of every touched cone
    new_flops = sorted({end[0] for end, _, state in touched
                        if state == "new" and end[0] != "port"
                        and end[0] not in base.cells})
    cells = set()
    for _, bit, _ in touched:
        cells |= patched.cone(bit)

    def net_of(bit):
        if isinstance(bit, str):
            if bit not in ("0", "1"):
                sys.exit(f"eco_patch: FAIL, constant {bit} in a cone")
            return f"const {bit}"
        driver = patched.drivers[bit]
        if driver[0] == "port":
            _, name, index, width = driver
            return f"port {tcl_word(name if width == 1 else f'{name}[{index}]')}"
        _, name, pin, index = driver
        label = patched.pin_name(name, pin, index)
        if name in cells:
            return f"net {tcl_word(new_name(name) + '_' + label)}"
        if name in new_flops:
            return f"newpin {tcl_word(name)} {label}"
        return f"pin {tcl_word(name)} {label}"

    lines = ["# Generated by flow/eco_patch.py from the base and the patched synthesized netlists"]
    units = collections.Counter()
    for name in sorted(cells):
        cell = patched.cells[name]
        unit = unit_of(name, cell)
        units[unit] += 1
        connections = []
        for pin, bits in sorted(cell["connections"].items()):
            for index, bit in enumerate(bits):
                label = patched.pin_name(name, pin, index)
                if cell["port_directions"].get(pin) == "output":
                    connections.append(f"{label} {{net {tcl_word(new_name(name) + '_' + label)}}}")
                else:
                    connections.append(f"{label} {{{net_of(bit)}}}")
        lines.append(f"cell {tcl_word(new_name(name))} {cell['type']} {unit} {{{' '.join(connections)}}}")
    # Each new register takes its clock from a leaf that clocks registers of
    # its unit from the same clock net in the patched netlist.
    for name in new_flops:
        cell = patched.cells[name]
        clock = cell["connections"]["CLK"][0]
        unit = unit_of(name, cell)
        peers = sorted(other for other, peer in patched.cells.items()
                       if other in base.cells and SEQUENTIAL.match(peer["type"]) and "CLK" in peer["connections"]
                       and peer["connections"]["CLK"][0] == clock and unit_of(other, peer) == unit)
        if not peers:
            sys.exit(f"eco_patch: FAIL, no register of {unit} shares the clock of {name}")
        lines.append(f"flop {tcl_word(name)} {cell['type']} {unit} {{{net_of(clock)}}} "
                     f"{{{' '.join(tcl_word(peer) for peer in peers)}}}")
    for (inst, pin), bit, state in touched:
        lines.append(f"endpoint {tcl_word(inst)} {tcl_word(pin)} {state} {{{net_of(bit)}}}")
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")

    for (inst, pin), _, state in touched:
        print(f"eco_patch: {state:8s} {inst}/{pin}")
    for unit, count in sorted(units.items()):
        print(f"eco_patch: {count:5d} cone cells in {unit}")
    print(f"eco_patch: {len(touched)} endpoints touched, {len(new_flops)} new registers, {len(cells)} cone cells")


# The cone keys recurse through the deepest logic of the block.
def run_deep():
    status = []

    def target():
        try:
            main()
            status.append(0)
        except SystemExit as stop:
            if isinstance(stop.code, str):
                print(stop.code, file=sys.stderr)
            status.append(0 if stop.code in (None, 0) else 1)

    sys.setrecursionlimit(1_000_000)
    threading.stack_size(1 << 29)
    runner = threading.Thread(target=target)
    runner.start()
    runner.join()
    sys.exit(status[0] if status else 1)


if __name__ == "__main__":
    run_deep()

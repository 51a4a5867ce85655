#!/usr/bin/env python3
"""Gate-level change of an ECO, from two synthesized netlists"""

import argparse
import gzip
import hashlib
import random
import re
import sys

sys.setrecursionlimit(100000)

BUFFER = re.compile(r"^(BUFx\d+f?|HB\d+xp\d+)_ASAP7")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC|fakeram)")


def fail(message):
    print(f"cones: FAIL: {message}")
    sys.exit(1)


# Read pin directions and output functions from Liberty
def read_liberty(paths):
    directions = {}
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            cell = None
            pin = None
            for line in file:
                found = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    directions.setdefault(cell, {})
                    functions.setdefault(cell, {})
                    pin = None
                    continue
                found = re.match(r"\s*(pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if found and cell:
                    pin = found.group(2)
                    continue
                found = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if found and cell and pin:
                    directions[cell].setdefault(pin, found.group(1))
                    continue
                found = re.match(r"\s*function\s*:\s*\"([^\"]+)\"", line)
                if found and cell and pin:
                    functions[cell].setdefault(pin, found.group(1))
    return directions, functions


# Turn a Liberty function into a Python expression on bit vectors
def python_function(text):
    text = text.strip()
    if text in ("1", "0"):
        text = "ONE" if text == "1" else "0"
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    return compile(text, "<liberty>", "eval")


# Read a flat netlist: ports, and cells with their pin connections
def split_bits(text):
    text = text.strip()
    if text.startswith("{"):
        return [bit.strip() for bit in text[1:-1].split(",")]
    return [text]


def read_netlist(path):
    with open(path) as file:
        text = file.read()
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for index in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{index}]"] = direction
            else:
                ports[name] = direction
    if re.search(r"^\s*assign\s", text, re.M):
        fail(f"{path} has assign statements, which this reader does not take")
    cells = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for cell, name, body in pattern.findall(text):
        if cell in ("module", "input", "output", "wire"):
            continue
        name = name[1:] if name.startswith("\\") else name
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\((.*?)\)\s*(?:,|$)", body.strip(), re.S):
            bits = split_bits(net)
            if len(bits) == 1:
                pins[pin] = normalize(bits[0])
            else:
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = normalize(bit)
        cells[name] = (cell, pins)
    if not cells:
        fail(f"{path} has no cells")
    return ports, cells


def normalize(net):
    net = net.strip()
    if net.startswith("\\"):
        net = net[1:].strip()
    return net


def base_pin(pin):
    return pin.split("[")[0]


class Draw:
    def __init__(self, round_index, width):
        self.round_index = round_index
        self.mask = (1 << width) - 1
        self.width = width

    def leaf(self, name):
        seed = hashlib.sha256(f"{self.round_index}:{name}".encode()).digest()
        return random.Random(seed).getrandbits(self.width)


class Netlist:
    def __init__(self, path, directions, functions):
        self.path = path
        self.functions = functions
        self.compiled = {}
        self.ports, self.cells = read_netlist(path)
        self.directions = directions
        self.driver = {}
        self.loads = {}
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("port", name)
        for name, (cell, pins) in list(self.cells.items()):
            if not pins:
                del self.cells[name]
                continue
            pin_directions = directions.get(cell)
            if pin_directions is None:
                fail(f"no Liberty cell {cell} for {name}")
            for pin, net in pins.items():
                direction = pin_directions.get(base_pin(pin)) or pin_directions.get(pin)
                if direction is None:
                    fail(f"no direction for {cell}/{pin}")
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.memo = {}

    def is_leaf_cell(self, name):
        return bool(SEQUENTIAL.match(self.cells[name][0]))

    # Value of a net under one draw of random leaves, as a vector of patterns
    def value(self, net, draw):
        if net in self.memo:
            return self.memo[net]
        if net in ("1'b0", "1'h0"):
            result = 0
        elif net in ("1'b1", "1'h1"):
            result = draw.mask
        else:
            driver = self.driver.get(net)
            if driver is None:
                result = 0
            elif driver[0] == "port":
                result = draw.leaf("P:" + driver[1])
            elif self.is_leaf_cell(driver[0]):
                result = draw.leaf(f"R:{driver[0]}:{driver[1]}")
            else:
                cell, pins = self.cells[driver[0]]
                code = self.compiled.get((cell, driver[1]))
                if code is None:
                    text = self.functions.get(cell, {}).get(driver[1])
                    if text is None:
                        fail(f"no function for {cell}/{driver[1]}")
                    code = python_function(text)
                    self.compiled[(cell, driver[1])] = code
                inputs = {pin: self.value(input_net, draw) for pin, input_net in pins.items()
                          if self.directions[cell].get(base_pin(pin)) != "output"}
                try:
                    result = eval(code, {"ONE": draw.mask}, inputs) & draw.mask
                except NameError as error:
                    fail(f"{driver[0]} ({cell}) leaves an input of {driver[1]} open: {error}")
        self.memo[net] = result
        return result

    # Combinational cells between a net and its leaves
    def cone(self, net, found):
        driver = self.driver.get(net)
        if driver is None or driver[0] == "port" or self.is_leaf_cell(driver[0]) or driver[0] in found:
            return
        found[driver[0]] = True
        cell, pins = self.cells[driver[0]]
        for pin, input_net in pins.items():
            if self.directions[cell].get(base_pin(pin)) != "output":
                self.cone(input_net, found)


SCAN_PINS = ("CLK", "clk", "SE", "SI")


def register_inputs(netlist, name):
    cell, pins = netlist.cells[name]
    return {pin: net for pin, net in pins.items()
            if netlist.directions[cell].get(base_pin(pin)) != "output" and pin not in SCAN_PINS}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("patched")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--change", required=True, help="Tcl file of the change, for the ECO script")
    parser.add_argument("--max-targets", type=int, default=64)
    parser.add_argument("--rounds", type=int, default=4)
    parser.add_argument("--patterns", type=int, default=16384)
    args = parser.parse_args()

    directions, functions = read_liberty(args.lib)
    print(f"cones: read {len(directions)} Liberty cells")
    base = Netlist(args.base, directions, functions)
    patched = Netlist(args.patched, directions, functions)
    print(f"cones: base {len(base.cells)} cells, patched {len(patched.cells)} cells")

    # Simulate both netlists with the same random values on registers, macros and ports, and compare the next
    # state of every register and the inputs of every macro
    base_leaves = {name for name in base.cells if base.is_leaf_cell(name)}
    patched_leaves = {name for name in patched.cells if patched.is_leaf_cell(name)}
    new = sorted(patched_leaves - base_leaves)
    gone = sorted(base_leaves - patched_leaves)
    common = sorted(patched_leaves & base_leaves)
    changed = set()
    for name in common:
        if not set(register_inputs(patched, name)) <= set(register_inputs(base, name)):
            changed.add(name)

    # Keep a hash of every net's value in each round, to find nets of the start that the change can reuse
    base_hashes = {}
    patched_hashes = {}
    for round_index in range(args.rounds):
        draw = Draw(round_index, args.patterns)
        base.memo = {}
        patched.memo = {}
        for name in common:
            if name in changed:
                continue
            base_inputs = register_inputs(base, name)
            for pin, net in register_inputs(patched, name).items():
                if patched.value(net, draw) != base.value(base_inputs[pin], draw):
                    changed.add(name)
                    break
        for net in base.driver:
            value = base.value(net, draw)
            base_hashes.setdefault(net, []).append(None if value in (0, draw.mask) else hash(value))
        for net in patched.driver:
            value = patched.value(net, draw)
            patched_hashes.setdefault(net, []).append(None if value in (0, draw.mask) else hash(value))
        print(f"cones: round {round_index}, {args.patterns} patterns, {len(changed)} registers differ so far")
    changed = sorted(changed)
    print(f"cones: {len(patched_leaves)} registers and macros compared, {len(changed)} changed, "
          f"{len(new)} new, {len(gone)} gone")
    for name in new:
        print(f"cones: new      {name} ({patched.cells[name][0]})")
    for name in changed:
        print(f"cones: changed  {name}")
    for name in gone:
        print(f"cones: gone     {name}")
    if gone:
        fail("registers of the base design are gone, which this ECO does not handle")
    targets = new + changed
    if not targets:
        fail("the two netlists have no difference")
    if len(targets) > args.max_targets:
        fail(f"{len(targets)} targets, more than {args.max_targets}")

    # Index the start's nets by value; among equal nets take one that a cell drives and that has the most loads,
    # so that ports keep their loads and the copy hangs on main nets rather than on hold buffers
    def preference(net):
        driver = base.driver[net]
        return (driver[0] == "port", -len(base.loads.get(net, [])), net)
    by_value = {}
    for net, hashes in base_hashes.items():
        if None in hashes:
            continue
        key = tuple(hashes)
        if key not in by_value or preference(net) < preference(by_value[key]):
            by_value[key] = net

    def reusable(net):
        hashes = patched_hashes.get(net)
        if hashes is None or None in hashes:
            return None
        return by_value.get(tuple(hashes))

    # Collect the cells of the targets' cones, stopping at registers, macros, ports and reusable nets
    found = {}
    reused = {}

    def collect(net):
        driver = patched.driver.get(net)
        if driver is None or driver[0] == "port" or patched.is_leaf_cell(driver[0]) or driver[0] in found:
            return
        match = reusable(net)
        if match is not None:
            reused[net] = match
            return
        found[driver[0]] = True
        cell, pins = patched.cells[driver[0]]
        for pin, input_net in pins.items():
            if directions[cell].get(base_pin(pin)) != "output":
                collect(input_net)

    for name in targets:
        for pin, net in register_inputs(patched, name).items():
            collect(net)
    cone_cells = sorted(found)
    print(f"cones: {len(cone_cells)} cells to add, {len(reused)} nets of the start reused")

    # Name each net of the change by where it comes from
    def reference(net):
        if net in ("1'b0", "1'b1", "1'h0", "1'h1"):
            return f"const {net[-1]}"
        driver = patched.driver.get(net)
        if driver is None:
            fail(f"net {net} has no driver")
        if driver[0] in found or driver[0] in new:
            return f"new {{eco_net{net}}}"
        match = reused.get(net) or reusable(net)
        if match is not None:
            return f"net {{{match}}}"
        if driver[0] == "port":
            fail(f"port {driver[1]} has no net in the start")
        fail(f"net {net} from {driver[0]}/{driver[1]} has no match in the start")

    lines = ["# Gate-level change, written by eco/cones.py from the start's netlist and the patched synthesis"]
    lines.append(f"# base {args.base}, patched {args.patched}")
    lines.append("set change_cells {")
    for name in cone_cells:
        cell, pins = patched.cells[name]
        connections = []
        for pin, net in sorted(pins.items()):
            direction = directions[cell].get(base_pin(pin))
            if direction == "output":
                connections.append(f"{{{pin} out {{eco_net{net}}}}}")
            else:
                connections.append(f"{{{pin} in {reference(net)}}}")
        lines.append(f"  {{{{eco{name}}} {cell} {{{' '.join(connections)}}}}}")
    lines.append("}")
    lines.append("set change_registers {")
    for name in targets:
        cell, pins = patched.cells[name]
        kind = "new" if name in new else "changed"
        connections = []
        for pin, net in sorted(pins.items()):
            direction = directions[cell].get(base_pin(pin))
            if direction == "output":
                connections.append(f"{{{pin} out {{eco_net{net}}}}}")
            elif pin in ("CLK", "clk"):
                neighbours = sorted(other for other, (other_cell, other_pins) in patched.cells.items()
                                    if other in common and other_pins.get(pin) == net)
                if not neighbours:
                    fail(f"no register of the start shares the clock of {name}")
                prefix = name.split("/")[0] + "/"
                near = [other for other in neighbours if other.startswith(prefix)] or neighbours
                connections.append(f"{{{pin} clock_of {{{near[0]}}}}}")
            else:
                connections.append(f"{{{pin} in {reference(net)}}}")
        lines.append(f"  {{{{{name}}} {kind} {cell} {{{' '.join(connections)}}}}}")
    lines.append("}")
    with open(args.change, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"cones: wrote {args.change}: {len(cone_cells)} cells, {len(targets)} registers")
    print(f"cones: PASS")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys
import time

OUTPUT_PINS = {"Y", "QN", "GCLK", "H", "L", "rd_out", "rdata_out"}
INPUT_PINS = {
    "A", "A1", "A2", "A3", "B", "B1", "B2", "B3", "C", "C1", "C2", "D", "E",
    "CLK", "ENA", "SE", "SI", "RESETN", "SETN",
    "addr_in", "ce_in", "clk", "wd_in", "we_in",
    "raddr_in", "rclk", "ren_in", "waddr_in", "wclk", "wdata_in", "wen_in", "wmask_in",
}
STATE_MASTERS = re.compile(r"^(DFF|SDF|ICG|fakeram|fakeregfile)")
TIE_VALUES = {"H": 1, "L": 0}

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.VERBOSE | re.DOTALL)


def fail(message):
    sys.exit(f"error: {message}")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}        # bit -> input or output
        self.vectors = {}      # name -> (msb, lsb)
        self.cells = {}        # name -> (master, {pin: [bits]})
        self.parent = {}
        self.driver = {}       # canonical bit -> (cell, pin, index) or ("port", bit)
        self.readers = collections.defaultdict(list)


def tokenize(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        tokens.append((kind, value, match.start()))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        fail(f"{path}:{line}: cannot read text at {text[position:position + 40]!r}")
    return text, tokens


def constant_bits(value):
    width, digits = value.split("'")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[digits[0].lower()]
    digits = digits[1:].replace("_", "")
    if re.search(r"[xXzZ]", digits):
        fail(f"undefined constant {value}")
    number = int(digits, base)
    width = int(width) if width else 32
    return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(width))]


def read_netlist(path):
    netlist = Netlist(path)
    text, tokens = tokenize(path)
    index = 0

    def where():
        offset = tokens[min(index, len(tokens) - 1)][2]
        return f"{path}:{text.count(chr(10), 0, offset) + 1}"

    def peek():
        if index >= len(tokens):
            fail(f"{path}: file ends inside a statement")
        return tokens[index]

    def take(expected=None):
        nonlocal index
        token = peek()
        if expected is not None and token[1] != expected:
            fail(f"{where()}: expected {expected!r}, found {token[1]!r}")
        index += 1
        return token

    def take_range():
        take("[")
        msb = int(take()[1])
        take(":")
        lsb = int(take()[1])
        take("]")
        return msb, lsb

    def bits_of(name, selection=None):
        if name not in netlist.vectors:
            if selection is not None:
                fail(f"{where()}: {name} is not a vector")
            return [name]
        msb, lsb = selection or netlist.vectors[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]

    def expression():
        kind, value, _ = take()
        if value == "{":
            bits = []
            while True:
                bits += expression()
                if take()[1] == "}":
                    return bits
        if kind == "constant":
            return constant_bits(value)
        if kind != "name":
            fail(f"{where()}: unexpected {value!r} in an expression")
        if peek()[1] != "[":
            return bits_of(value)
        take("[")
        msb = int(take()[1])
        if peek()[1] == ":":
            take(":")
            lsb = int(take()[1])
            take("]")
            return bits_of(value, (msb, lsb))
        take("]")
        if value not in netlist.vectors:
            fail(f"{where()}: {value} is not a vector")
        return [f"{value}[{msb}]"]

    # PARSE
    take("module")
    take()
    take("(")
    while take()[1] != ")":
        pass
    take(";")
    assigns = []
    while True:
        kind, word, _ = peek()
        if word == "endmodule":
            take()
            break
        if word in ("input", "output", "inout", "wire"):
            take()
            selection = take_range() if peek()[1] == "[" else None
            while True:
                name = take()[1]
                if selection is not None:
                    netlist.vectors[name] = selection
                if word in ("input", "output"):
                    for bit in bits_of(name):
                        netlist.ports[bit] = word
                elif word == "inout":
                    fail(f"{where()}: inout port {name}")
                if take()[1] == ";":
                    break
            continue
        if word == "assign":
            take()
            left = expression()
            take("=")
            right = expression()
            take(";")
            if len(left) != len(right):
                fail(f"{where()}: assign of {len(right)} bits to {len(left)} bits")
            assigns += zip(left, right)
            continue
        if kind != "name":
            fail(f"{where()}: unexpected {word!r}")
        master = take()[1]
        name = take()[1]
        if name in netlist.cells:
            fail(f"{where()}: instance {name} appears twice")
        pins = {}
        take("(")
        while peek()[1] != ")":
            take(".")
            pin = take()[1]
            if pin not in OUTPUT_PINS and pin not in INPUT_PINS:
                fail(f"{where()}: pin {pin} of {master} has no known direction")
            take("(")
            pins[pin] = expression() if peek()[1] != ")" else []
            take(")")
            if peek()[1] == ",":
                take()
        take(")")
        take(";")
        netlist.cells[name] = (master, pins)
    if index != len(tokens):
        fail(f"{where()}: text after endmodule")

    # CONNECT
    # An assign joins two names into one net, named after its driving side.
    def find(bit):
        root = bit
        while netlist.parent.get(root, root) != root:
            root = netlist.parent[root]
        return root

    for left, right in assigns:
        left_root = find(left)
        right_root = find(right)
        if left_root != right_root:
            netlist.parent[left_root] = right_root
    netlist.find = find

    def drive(bit, source):
        root = find(bit)
        if root in netlist.driver:
            fail(f"{path}: net {root} has two drivers")
        if root.startswith("1'b"):
            fail(f"{path}: constant {root} is driven by {source}")
        netlist.driver[root] = source

    for bit, direction in netlist.ports.items():
        if direction == "input":
            drive(bit, ("port", bit))
    for name, (master, pins) in netlist.cells.items():
        for pin, bits in pins.items():
            for position, bit in enumerate(bits):
                if pin in OUTPUT_PINS:
                    drive(bit, (name, pin, position))
                else:
                    netlist.readers[find(bit)].append((name, pin, position))
    return netlist


def register_instance(netlist, register):
    if register in netlist.cells:
        return register
    matches = [name for name in netlist.cells if name.startswith(register + "$")]
    if len(matches) != 1:
        fail(f"register {register} matches {len(matches)} instances in {netlist.path}")
    return matches[0]


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="mapped netlist of the new RTL")
    parser.add_argument("--routed", required=True, help="routed netlist of the start database")
    parser.add_argument("--output", required=True, help="patch file (JSON)")
    parser.add_argument("registers", nargs="+", help="changed registers or flop instances")
    arguments = parser.parse_args()
    started = time.time()

    # READ NETLISTS
    new = read_netlist(arguments.new)
    routed = read_netlist(arguments.routed)
    print(f"read {len(new.cells)} cells of {arguments.new}, {len(routed.cells)} of {arguments.routed}")

    # TRACE CONES
    buffers_passed = set()

    # A buffer that drives an output port is that port's own buffer. It is
    # never copied, because the start database already drives the port, so
    # the cone reads the buffer's input net instead.
    def source_net(bit):
        root = new.find(bit)
        while True:
            source = new.driver.get(root)
            if source is None:
                fail(f"net {root} in the cone has no driver")
            if source[0] == "port":
                return root
            master, pins = new.cells[source[0]]
            if master.startswith("BUF") and new.ports.get(root) == "output":
                buffers_passed.add(source[0])
                root = new.find(pins["A"][0])
                continue
            return root

    registers = []
    cells = {}
    leaves = {}
    for register in arguments.registers:
        instance = register_instance(new, register)
        master, pins = new.cells[instance]
        if not master.startswith("DFF") or len(pins.get("D", [])) != 1:
            fail(f"{instance} is a {master}, not a flop with a D pin")
        net = source_net(pins["D"][0])
        registers.append({"instance": instance, "pin": "D", "net": net})
        stack = [net]
        while stack:
            net = stack.pop()
            if net in leaves:
                continue
            if net.startswith("1'b"):
                leaves[net] = {"kind": "constant", "value": int(net[-1])}
                continue
            source = new.driver[net]
            if source[0] == "port":
                leaves[net] = {"kind": "port", "port": net}
                continue
            name, pin, position = source
            master, pins = new.cells[name]
            if master.startswith("TIE"):
                leaves[net] = {"kind": "constant", "value": TIE_VALUES[pin]}
                continue
            if STATE_MASTERS.match(master):
                if len(pins[pin]) > 1:
                    pin = f"{pin}[{len(pins[pin]) - 1 - position}]"
                leaves[net] = {"kind": "register", "instance": name, "pin": pin}
                continue
            if name in cells:
                continue
            connections = {}
            for cell_pin, bits in pins.items():
                if len(bits) != 1:
                    fail(f"{name} ({master}) pin {cell_pin} has {len(bits)} bits")
                if cell_pin in OUTPUT_PINS:
                    connections[cell_pin] = new.find(bits[0])
                else:
                    connections[cell_pin] = source_net(bits[0])
                    stack.append(connections[cell_pin])
            cells[name] = {"name": name, "master": master, "pins": connections}

    # CHECK CLOSURE
    outputs = {net for cell in cells.values() for pin, net in cell["pins"].items() if pin in OUTPUT_PINS}
    for cell in cells.values():
        for pin, net in cell["pins"].items():
            if pin not in OUTPUT_PINS and net not in outputs and net not in leaves:
                fail(f"net {net} at {cell['name']}/{pin} is neither driven in the cone nor a leaf")
    for register in registers:
        if register["net"] not in outputs and register["net"] not in leaves:
            fail(f"D net {register['net']} of {register['instance']} is not in the cone")

    # CHECK AGAINST THE START DATABASE
    for net, leaf in leaves.items():
        if leaf["kind"] == "register":
            cell = routed.cells.get(leaf["instance"])
            if cell is None:
                fail(f"leaf register {leaf['instance']} is missing in {arguments.routed}")
            pin = leaf["pin"].split("[")[0]
            if pin not in cell[1]:
                fail(f"{leaf['instance']} has no pin {pin} in {arguments.routed}")
        if leaf["kind"] == "port" and routed.ports.get(leaf["port"]) != "input":
            fail(f"port {leaf['port']} is not an input port of {arguments.routed}")
    for register in registers:
        cell = routed.cells.get(register["instance"])
        if cell is None or "D" not in cell[1]:
            fail(f"changed register {register['instance']} has no D pin in {arguments.routed}")

    # WRITE PATCH
    masters = collections.Counter(cell["master"] for cell in cells.values())
    kinds = collections.Counter(leaf["kind"] for leaf in leaves.values())
    summary = {
        "registers": len(registers),
        "cells": len(cells),
        "cells_by_master": dict(sorted(masters.items())),
        "leaves": dict(sorted(kinds.items())),
        "port_buffers_passed": len(buffers_passed),
    }
    patch = {"registers": registers, "cells": sorted(cells.values(), key=lambda cell: cell["name"]),
             "leaves": dict(sorted(leaves.items())), "summary": summary}
    with open(arguments.output, "w") as handle:
        json.dump(patch, handle, indent=1)
        handle.write("\n")

    # REPORT
    for register in registers:
        print(f"register {register['instance']} D <- {register['net']}")
    print(f"cone: {len(cells)} cells, leaves {dict(sorted(kinds.items()))}")
    for master, count in sorted(masters.items(), key=lambda item: (-item[1], item[0])):
        print(f"  {master:28} {count:6}")
    print(f"wrote {arguments.output} in {time.time() - started:.1f} s")

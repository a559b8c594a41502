#!/usr/bin/env python3
import argparse
import collections
import json
import re
import time

from eco_cone import OUTPUT_PINS, STATE_MASTERS, fail, read_netlist

GENERIC_STATE = re.compile(r"^(\$_DFF|\$_SDFF|\$_DFFE|\$_SDFFE|\$_DFFSR|\$_ALDFF|ICG|fakeram|fakeregfile)")

parser = argparse.ArgumentParser()
parser.add_argument("--old-generic", required=True, help="generic netlist of release 1.2's RTL (JSON)")
parser.add_argument("--new-generic", required=True, help="generic netlist of the new RTL (JSON)")
parser.add_argument("--equiv", required=True, help="both generic netlists after equiv_make and equiv_simple (JSON)")
parser.add_argument("--old", required=True, help="mapped synthesis of release 1.2")
parser.add_argument("--new", required=True, help="mapped synthesis of the new RTL")
parser.add_argument("--report", required=True, help="text report")
parser.add_argument("--registers", required=True, help="list of the changed registers, one a line")
arguments = parser.parse_args()
started = time.time()

# Structure keys are interned into small integers shared by both netlists,
# so equal numbers mean equal structure, with no hash collisions.
keys = {}


def intern(key):
    return keys.setdefault(key, len(keys))


def signatures(nodes, driver, is_state, buffers=()):
    """Key of every net, found depth first without recursion.

    nodes maps a cell to (type, parameters, {input pin: [nets]});
    driver maps a net to (cell, pin, index) or to a leaf key. A net driven
    by one of the buffers takes the key of the buffer's input.
    """
    net_keys = {}
    cell_keys = {}
    active = set()
    for start in driver:
        if start in net_keys:
            continue
        stack = [start]
        while stack:
            net = stack[-1]
            if net in net_keys:
                stack.pop()
                continue
            source = driver[net]
            if source[0] == "leaf":
                net_keys[net] = intern(source)
                stack.pop()
                continue
            cell, pin, index = source
            if is_state(cell):
                net_keys[net] = intern(("state", cell, pin, index))
                stack.pop()
                continue
            kind, parameters, inputs = nodes[cell]
            waiting = [bit for bits in inputs.values() for bit in bits if bit not in net_keys]
            if waiting:
                if cell in active:
                    fail(f"combinational loop through {cell}")
                active.add(cell)
                for bit in waiting:
                    if bit not in driver:
                        fail(f"net {bit} at an input of {cell} has no driver")
                stack += waiting
                continue
            active.discard(cell)
            if cell in buffers:
                net_keys[net] = net_keys[inputs["A"][0]]
                stack.pop()
                continue
            if cell not in cell_keys:
                pins = tuple((name, tuple(net_keys[bit] for bit in bits)) for name, bits in sorted(inputs.items()))
                cell_keys[cell] = intern((kind, parameters, pins))
            net_keys[net] = intern(("cell", cell_keys[cell], pin, index))
            stack.pop()
    return net_keys, cell_keys


def state_keys(nodes, net_keys, state_names):
    result = {}
    for cell, name in state_names.items():
        kind, parameters, inputs = nodes[cell]
        for bits in inputs.values():
            for bit in bits:
                if bit not in net_keys:
                    fail(f"net {bit} at an input of {cell} has no driver")
        pins = tuple((pin, tuple(net_keys[bit] for bit in bits)) for pin, bits in sorted(inputs.items()))
        result[name] = intern((kind, parameters, pins))
    return result


# GENERIC NETLISTS
def read_generic(path):
    try:
        with open(path) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    modules = [module for module in design["modules"].values() if module.get("attributes", {}).get("top")]
    if len(modules) != 1:
        fail(f"{path} has {len(modules)} top modules")
    module = modules[0]
    driver = {}
    nodes = {}
    outputs = {}
    for port, data in module["ports"].items():
        for index, bit in enumerate(data["bits"]):
            if data["direction"] == "input":
                driver[bit] = ("leaf", "port", port, index)
            elif data["direction"] == "output":
                outputs[f"{port}[{index}]"] = [bit]
            else:
                fail(f"{path}: port {port} is {data['direction']}")
    for bit in ("0", "1", "x", "z"):
        driver[bit] = ("leaf", "constant", bit)
    for cell, data in module["cells"].items():
        directions = data.get("port_directions")
        if directions is None or set(directions) != set(data["connections"]):
            fail(f"{path}: cell {cell} ({data['type']}) has pins of unknown direction")
        inputs = {}
        for pin, bits in data["connections"].items():
            if directions[pin] == "output":
                for index, bit in enumerate(bits):
                    if bit in driver:
                        fail(f"{path}: net {bit} has two drivers")
                    driver[bit] = (cell, pin, index)
            else:
                inputs[pin] = bits
        parameters = tuple(sorted(data["parameters"].items()))
        nodes[cell] = (data["type"], parameters, inputs)
    states = {cell: cell for cell, data in module["cells"].items() if GENERIC_STATE.match(data["type"])}
    net_keys, _ = signatures(nodes, driver, lambda cell: cell in states)
    for port, bits in outputs.items():
        nodes[("port", port)] = ("output", (), {"A": bits})
        states[("port", port)] = f"output {port}"
    return state_keys(nodes, net_keys, states)


old_state = read_generic(arguments.old_generic)
new_state = read_generic(arguments.new_generic)
generic_seconds = time.time() - started
print(f"generic netlists: {len(new_state)} registers, macros, clock gates and output bits, {generic_seconds:.1f} s")

# CHANGED REGISTERS
only_old = sorted(set(old_state) - set(new_state))
only_new = sorted(set(new_state) - set(old_state))
if only_old or only_new:
    fail(f"registers in one generic netlist only: release 1.2 {only_old[:10]}, new {only_new[:10]}")
different = sorted(name for name in new_state if new_state[name] != old_state[name])


# A register whose cone differs in structure keeps its next state unless an
# unproven signal reaches it within the clock cycle. Proofs of equiv_simple
# lean on the signals matched around them, so every register forward of an
# unproven one counts as changed.
def unproven_reach(path):
    try:
        with open(path) as handle:
            design = json.load(handle)
        module = design["modules"]["equiv"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the equivalence netlist {path}: {error}")
    cells = module["cells"]
    equivs = {name: data for name, data in cells.items() if data["type"] == "$equiv"}
    if not equivs:
        fail(f"{path} holds no $equiv cell")
    unproven = [data for data in equivs.values() if data["connections"]["A"] != data["connections"]["B"]]
    loads = collections.defaultdict(list)
    outputs = {}
    for name, data in cells.items():
        directions = data.get("port_directions")
        state = GENERIC_STATE.match(data["type"])
        for pin, bits in data["connections"].items():
            if state:
                is_output = False
            elif directions is not None:
                is_output = directions[pin] == "output"
            elif data["type"].startswith("$"):
                is_output = pin in ("Y", "Q")
            else:
                fail(f"{path}: cell {name} ({data['type']}) has pins of unknown direction")
            if is_output:
                outputs.setdefault(name, []).extend(bits)
            else:
                for bit in bits:
                    loads[bit].append(name)
    port_bits = {}
    for port, data in module["ports"].items():
        if data["direction"] == "output":
            for index, bit in enumerate(data["bits"]):
                port_bits.setdefault(bit, []).append(f"output {port}[{index}]")
    reached = set()
    seen = set()
    work = [bit for data in unproven for bit in data["connections"]["Y"]]
    while work:
        bit = work.pop()
        if bit in seen:
            continue
        seen.add(bit)
        reached.update(port_bits.get(bit, []))
        for cell in loads.get(bit, []):
            kind = cells[cell]["type"]
            if GENERIC_STATE.match(kind):
                reached.add(re.sub(r"_(gold|gate)$", "", cell))
            else:
                work += outputs.get(cell, [])
    return len(equivs), len(unproven), reached


equiv_count, unproven_count, reached = unproven_reach(arguments.equiv)
changed = [name for name in different if name in reached]
proven = [name for name in different if name not in reached]
print(f"equivalence: {unproven_count} of {equiv_count} matched signals unproven; "
      f"{len(different)} registers differ in structure, {len(proven)} of them proven to keep their next state")
if not changed:
    fail("no register's next state changed")
print("changed:", " ".join(changed))


# MAPPED NETLISTS
def mapped_nodes(netlist):
    nodes = {}
    driver = {}
    for net, source in netlist.driver.items():
        if source[0] == "port":
            driver[net] = ("leaf", "port", net)
        else:
            driver[net] = source
    for bit in ("1'b0", "1'b1"):
        driver[bit] = ("leaf", "constant", bit)
    for name, (master, pins) in netlist.cells.items():
        inputs = {pin: [netlist.find(bit) for bit in bits] for pin, bits in pins.items() if pin not in OUTPUT_PINS}
        nodes[name] = (master, (), inputs)

    # Flops that yosys left unnamed are copies of a named register with the
    # same D net, and take that register's name with a mark.
    register_names = {}
    for name, (master, pins) in netlist.cells.items():
        if STATE_MASTERS.match(master) and not re.fullmatch(r"_\d+_", name):
            register_names[name] = name
    twins = collections.defaultdict(list)
    for name in register_names:
        twins[nodes[name][2].get("D", [None])[0]].append(name)
    for name, (master, pins) in netlist.cells.items():
        if STATE_MASTERS.match(master) and name not in register_names:
            named = twins.get(nodes[name][2].get("D", [None])[0], [])
            if len(named) != 1:
                fail(f"{netlist.path}: unnamed flop {name} has {len(named)} named twins")
            register_names[name] = "copy of " + named[0]
    return nodes, driver, register_names


old = read_netlist(arguments.old)
new = read_netlist(arguments.new)
old_nodes, old_driver, old_registers = mapped_nodes(old)
new_nodes, new_driver, new_registers = mapped_nodes(new)
if sorted(old_registers.values()) != sorted(new_registers.values()):
    missing = sorted(set(old_registers.values()) ^ set(new_registers.values()))
    fail(f"registers in one mapped netlist only: {missing[:10]}")


def mapped_keys(nodes, driver, registers, buffers=()):
    # Register outputs are keyed by register name, so the two netlists'
    # instance names of unnamed copies do not matter.
    named_driver = {}
    for net, source in driver.items():
        if source[0] in registers:
            named_driver[net] = ("leaf", "register", registers[source[0]], source[1], source[2])
        else:
            named_driver[net] = source
    net_keys, cell_keys = signatures(nodes, named_driver, lambda cell: False, buffers)
    for cell, (master, parameters, inputs) in nodes.items():
        if cell in cell_keys:
            continue
        for bits in inputs.values():
            for bit in bits:
                if bit not in net_keys:
                    fail(f"net {bit} at an input of {cell} has no driver")
        pins = tuple((pin, tuple(net_keys[bit] for bit in bits)) for pin, bits in sorted(inputs.items()))
        name = registers.get(cell, "")
        cell_keys[cell] = intern((master, name, pins))
    return cell_keys


old_keys = mapped_keys(old_nodes, old_driver, old_registers)
new_keys = mapped_keys(new_nodes, new_driver, new_registers)

# CHANGED CONE
for register in changed:
    if register not in new_registers or register not in old_registers:
        fail(f"changed register {register} is not a flop instance of both mapped netlists")
cone = set(changed)
stack = [bit for register in changed for bit in new_nodes[register][2]["D"]]
while stack:
    net = stack.pop()
    if net not in new_driver:
        fail(f"net {net} in the changed cone has no driver")
    source = new_driver[net]
    if source[0] == "leaf" or source[0] in new_registers or source[0] in cone:
        continue
    cone.add(source[0])
    stack += [bit for bits in new_nodes[source[0]][2].values() for bit in bits]

# MATCH CELLS
# Cells with equal keys are matched one to one, in netlist order.
def match(old_keys, new_keys):
    available = collections.Counter(old_keys.values())
    table = collections.defaultdict(lambda: [0, 0, 0, 0, 0])
    totals = [0, 0, 0, 0, 0]
    unmatched_registers = collections.Counter()
    for cell, key in new_keys.items():
        master = new_nodes[cell][0]
        column = 0 if cell in cone else 2
        if available[key] > 0:
            available[key] -= 1
        else:
            column += 1
            if cell in new_registers and cell not in cone:
                unmatched_registers[re.sub(r"\[\d+\]", "[]", new_registers[cell].split("$")[0])] += 1
        table[master][column] += 1
        totals[column] += 1
    for cell, key in old_keys.items():
        if available[key] > 0:
            available[key] -= 1
            table[old_nodes[cell][0]][4] += 1
            totals[4] += 1
    return table, totals, unmatched_registers


table, totals, unmatched_registers = match(old_keys, new_keys)

# Buffers are then taken as wires, which separates a changed buffer tree
# from changed logic.
old_buffers = {cell for cell, node in old_nodes.items() if node[0].startswith("BUF")}
new_buffers = {cell for cell, node in new_nodes.items() if node[0].startswith("BUF")}
_, plain_totals, plain_registers = match(
    {cell: key for cell, key in mapped_keys(old_nodes, old_driver, old_registers, old_buffers).items() if cell not in old_buffers},
    {cell: key for cell, key in mapped_keys(new_nodes, new_driver, new_registers, new_buffers).items() if cell not in new_buffers})
seconds = time.time() - started

# REPORT
lines = [
    f"release 1.2 synthesis  {arguments.old}  {len(old_keys)} cells",
    f"new synthesis          {arguments.new}  {len(new_keys)} cells",
    "",
    f"Registers whose cone differs in structure (generic netlists): {len(different)}",
    f"Matched signals that equiv_simple left unproven: {unproven_count} of {equiv_count}",
    "",
    "Registers whose next state changed:",
]
lines += [f"  {register}" for register in changed]
lines += ["", "Registers that differ in structure only, next state proven equal:"]
lines += [f"  {register}" for register in proven]
lines += [
    "",
    "Cells of the new synthesis with an identical cell in release 1.2's:",
    f"  inside the changed cone   matched {totals[0]:7}   unmatched {totals[1]:7}",
    f"  outside the changed cone  matched {totals[2]:7}   unmatched {totals[3]:7}",
    f"  cells of release 1.2 with no counterpart: {totals[4]}",
    "",
    "The same with buffers taken as wires (buffers not counted):",
    f"  inside the changed cone   matched {plain_totals[0]:7}   unmatched {plain_totals[1]:7}",
    f"  outside the changed cone  matched {plain_totals[2]:7}   unmatched {plain_totals[3]:7}",
    f"  cells of release 1.2 with no counterpart: {plain_totals[4]}",
    f"  registers outside the cone whose cone differs: {sum(plain_registers.values())}",
    "",
    f"{'cell':28} {'cone':>8} {'cone':>8} {'outside':>8} {'outside':>8} {'1.2 only':>9}",
    f"{'':28} {'matched':>8} {'other':>8} {'matched':>8} {'other':>8} {'':>9}",
]
for master in sorted(table):
    counts = table[master]
    lines.append(f"{master:28} {counts[0]:8} {counts[1]:8} {counts[2]:8} {counts[3]:8} {counts[4]:9}")
lines += ["", "Registers outside the cone whose mapped cone differs, by register:"]
lines += [f"  {count:6}  {name}" for name, count in unmatched_registers.most_common()]
lines += ["", f"run time {seconds:.0f} s (generic netlists {generic_seconds:.0f} s)"]
with open(arguments.report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines[:22]))
with open(arguments.registers, "w") as handle:
    handle.write("".join(register + "\n" for register in changed))
print(f"report in {arguments.report}")

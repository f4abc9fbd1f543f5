#!/usr/bin/env python3
"""Functional patch of a routed netlist by cone copy."""

import argparse
import random
import re
import sys

# Random vectors, in four blocks in which a source is 1 with a chance of 1/2, 1/4, 3/4 and 1/2
WIDTH = 262144
BLOCK = WIDTH // 4
MASK = (1 << WIDTH) - 1
SPARSE = 64


def fail(message):
    print(f"patch: FAIL: {message}")
    sys.exit(1)


# Liberty functions

def parse_liberty(path):
    cells = {}
    cell = pin = None
    for line in open(path):
        line = line.strip()
        match = re.match(r'cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell = cells.setdefault(match.group(1), {"inputs": [], "outputs": {}, "sequential": False})
            continue
        if cell is None:
            continue
        match = re.match(r'pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        if re.match(r'(ff|latch|clock_gating_integrated_cell)\b', line) or line.startswith("statetable"):
            cell["sequential"] = True
        match = re.match(r'direction\s*:\s*"?(\w+)"?', line)
        if match and pin:
            if match.group(1) == "input":
                cell["inputs"].append(pin)
            elif match.group(1) == "output":
                cell["outputs"].setdefault(pin, None)
        match = re.match(r'function\s*:\s*"(.*)"', line)
        if match and pin:
            cell["outputs"][pin] = match.group(1)
    return cells


def compile_function(text):
    """Turn a Liberty function into a Python function of a pin dictionary."""
    tokens = re.findall(r"\w+|[!*+^()&|']", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def parse_or():
        left = parse_and()
        while peek() in ("+", "|"):
            take()
            right = parse_and()
            left = (lambda a, b: lambda v: a(v) | b(v))(left, right)
        return left

    def parse_and():
        left = parse_xor()
        while peek() in ("*", "&"):
            take()
            right = parse_xor()
            left = (lambda a, b: lambda v: a(v) & b(v))(left, right)
        return left

    def parse_xor():
        left = parse_not()
        while peek() == "^":
            take()
            right = parse_not()
            left = (lambda a, b: lambda v: a(v) ^ b(v))(left, right)
        return left

    def parse_not():
        if peek() == "!":
            take()
            inner = parse_not()
            return lambda v: MASK ^ inner(v)
        token = take()
        if token == "(":
            inner = parse_or()
            if take() != ")":
                fail(f"unbalanced function {text}")
            return inner
        if token == "0":
            return lambda v: 0
        if token == "1":
            return lambda v: MASK
        return lambda v, name=token: v[name]

    function = parse_or()
    if position[0] != len(tokens):
        fail(f"unread function {text}")
    return function


# Netlists

def clean(name):
    return re.sub(r"\s+\[", "[", name.strip().lstrip("\\").strip())


def parse_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    ports = {}
    for direction, bus, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = clean(name)
            if bus:
                high, low = map(int, bus[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    buses = {}
    for kind, high, low, names in re.findall(r"^\s*(input|output|wire)\s+\[(\d+):(\d+)\]\s*([^;]+);", text, re.M):
        for name in names.split(","):
            buses[clean(name)] = (int(high), int(low))

    def split_connection(connection):
        items = []
        for item in split_items(connection):
            if item in buses:
                high, low = buses[item]
                step = -1 if high >= low else 1
                items += [f"{item}[{bit}]" for bit in range(high, low + step, step)]
            else:
                items.append(item)
        return items

    aliases = []
    for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", text, re.M):
        # Part selects of buses only tie unused outputs together, and no cone passes through them
        if re.search(r"\[\d+:\d+\]", left):
            continue
        aliases += list(zip(split_connection(left), split_connection(right)))
    instances = {}
    for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", text, re.M | re.S):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, connection in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", body.strip(), re.S):
            items = split_connection(connection)
            if len(items) == 1:
                pins[pin] = items[0]
            else:
                for index, item in enumerate(reversed(items)):
                    pins[f"{pin}[{index}]"] = item
        instances[clean(name)] = (master, pins)
    return ports, aliases, instances


def split_items(text):
    text = text.strip()
    if text.startswith("{"):
        return [clean(item) for item in text[1:-1].split(",")]
    return [clean(text)] if text else []


class Design:
    def __init__(self, path, library):
        self.path = path
        self.ports, aliases, self.instances = parse_netlist(path)
        self.library = library
        self.driver = {}
        self.loads = {}
        self.registers = {}
        for name, (master, pins) in self.instances.items():
            cell = library.get(master)
            for pin, net in pins.items():
                base = pin.split("[")[0]
                output = (cell and base in cell["outputs"]) or (cell is None and base.endswith("DOUT"))
                if output:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            if cell and cell["sequential"] and "D" in pins:
                self.registers[name] = master
        self.aliases = {}
        for left, right in aliases:
            self.aliases[left] = right
            self.loads.setdefault(right, []).append(("assign", left))

    def is_constant(self, net):
        return re.match(r"\d+'[bh]", net) is not None

    def simulate(self, inputs=None):
        """Give every net a random signature from its sources, or from the input values given."""
        values = dict(inputs or {})

        def source(key):
            generator = random.Random(key)
            bits = lambda: generator.getrandbits(BLOCK)
            blocks = [bits(), bits() & bits(), bits() | bits(), bits()]
            return sum(block << (index * BLOCK) for index, block in enumerate(blocks))

        for port, direction in self.ports.items():
            if direction == "input" and port not in values:
                values[port] = source("port " + port)
        for net in self.driver:
            name, pin = self.driver[net]
            master, _ = self.instances[name]
            cell = self.library.get(master)
            if cell is None:
                values[net] = source(f"macro {name}/{pin}")
            elif cell["sequential"]:
                value = source("register " + name)
                values[net] = value if pin != "Q_N" else MASK ^ value
            elif master.startswith("sg13g2_tiehi"):
                values[net] = MASK
            elif master.startswith("sg13g2_tielo"):
                values[net] = 0
        pending = {}
        ready = []
        for name, (master, pins) in self.instances.items():
            cell = self.library.get(master)
            if cell is None or cell["sequential"] or not cell["outputs"] or master.startswith("sg13g2_tie"):
                continue
            inputs = [pins[pin] for pin in cell["inputs"] if pin in pins]
            pending[name] = len([net for net in inputs if net not in values])
            if pending[name] == 0:
                ready.append(name)
        waiting = {}
        for name in pending:
            master, pins = self.instances[name]
            for pin in self.library[master]["inputs"]:
                if pin in pins and pins[pin] not in values:
                    waiting.setdefault(pins[pin], []).append(name)
        functions = {}
        while ready:
            name = ready.pop()
            master, pins = self.instances[name]
            cell = self.library[master]
            inputs = {pin: values[pins[pin]] for pin in cell["inputs"] if pin in pins}
            for pin, text in cell["outputs"].items():
                if pin not in pins or text is None:
                    continue
                key = (master, pin)
                if key not in functions:
                    functions[key] = compile_function(text)
                net = pins[pin]
                values[net] = functions[key](inputs) & MASK
                for follower in waiting.get(net, []):
                    release(follower, pending, ready)
        for left, right in self.aliases.items():
            if left not in values and right in values:
                values[left] = values[right]
        self.values = values
        return values


def release(follower, pending, ready):
    pending[follower] -= 1
    if pending[follower] == 0:
        ready.append(follower)


# Patch

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", help="netlist of the routed database")
    parser.add_argument("new", help="synthesis of the changed RTL")
    parser.add_argument("liberty")
    parser.add_argument("output", help="Tcl file of the patch")
    parser.add_argument("--hand", help="gate-level Verilog of hand patches of next states")
    arguments = parser.parse_args()

    library = parse_liberty(arguments.liberty)
    print(f"patch: {len(library)} cells in {arguments.liberty}")
    old = Design(arguments.old, library)
    new = Design(arguments.new, library)
    print(f"patch: {arguments.old}: {len(old.instances)} instances, {len(old.registers)} registers")
    print(f"patch: {arguments.new}: {len(new.instances)} instances, {len(new.registers)} registers")
    old_values = old.simulate()
    new_values = new.simulate()

    # Compare the registers' next states
    added = sorted(set(new.registers) - set(old.registers))
    dropped = sorted(set(old.registers) - set(new.registers))
    if dropped:
        fail(f"{len(dropped)} registers of the database are not in the new synthesis, first {dropped[0]}")
    changed = []
    for name in sorted(set(new.registers) & set(old.registers)):
        old_d = old_values.get(old.instances[name][1]["D"])
        new_d = new_values.get(new.instances[name][1]["D"])
        if old_d is None or new_d is None:
            fail(f"no value on the D pin of {name}")
        if old_d != new_d:
            changed.append(name)
    print(f"patch: {len(added)} registers added: {' '.join(added)}")
    print(f"patch: {len(changed)} registers changed: {' '.join(changed)}")

    # Index the database's nets by their values, roots before buffered copies
    skip_masters = ("sg13g2_buf", "sg13g2_dlygate")
    by_value = {}
    for net, value in old_values.items():
        if net in old.driver:
            master = old.instances[old.driver[net][0]][0]
            if library.get(master) is None or master.startswith("sg13g2_slgcp") or "clknet" in net:
                continue
            rank = 1 if master.startswith(skip_masters) else 0
        elif net in old.ports:
            rank = 2
        else:
            rank = 0
        by_value.setdefault(value, []).append((rank, net))
    for value in by_value:
        by_value[value].sort()

    # Copy each cone back to nets that the database already has
    cells = []
    mapped = {}
    counter = [0]

    def new_net():
        counter[0] += 1
        return f"lostirq_net_{counter[0]}"

    def copy(net):
        if net in mapped:
            return mapped[net]
        value = new_values.get(net)
        if value is None:
            fail(f"net {net} of the new synthesis has no value")
        driver = new.driver.get(net)
        if driver and driver[0] in added:
            mapped[net] = ("new", net)
            return mapped[net]
        if driver and new.instances[driver[0]][0].startswith("sg13g2_tie"):
            mapped[net] = ("constant", 1 if value else 0)
            return mapped[net]
        # A net that the vectors seldom set, or seldom clear, is copied rather than matched, since two such functions
        # can agree on every vector and still differ.
        informative = SPARSE <= value.bit_count() <= WIDTH - SPARSE
        if informative and value in by_value:
            mapped[net] = ("net", by_value[value][0][1])
            return mapped[net]
        if informative and MASK ^ value in by_value:
            output = new_net()
            cells.append(("sg13g2_inv_1", {"A": ("net", by_value[MASK ^ value][0][1])}, "Y", output))
            mapped[net] = ("new", output)
            return mapped[net]
        if driver is None:
            fail(f"net {net} of the new synthesis has no driver and no match")
        name, pin = driver
        master, pins = new.instances[name]
        cell = library[master]
        # Buffers of the synthesis are left to the placement's own wires
        if master.startswith(("sg13g2_buf", "sg13g2_dlygate")):
            mapped[net] = copy(pins["A"])
            return mapped[net]
        if cell["sequential"]:
            fail(f"register {name} is in no database and not added")
        inputs = {input_pin: copy(pins[input_pin]) for input_pin in cell["inputs"] if input_pin in pins}
        output = new_net()
        cells.append((master, inputs, pin, output))
        mapped[net] = ("new", output)
        return mapped[net]

    # Build the hand patches, each checked against the synthesis
    reconnect = []
    hand_next = {}
    if arguments.hand:
        hand = Design(arguments.hand, library)
        given = {}
        references = {}
        for port, direction in hand.ports.items():
            if direction != "input":
                continue
            kind, _, name = port.partition(":")
            if kind == "port":
                given[port], references[port] = old_values[name], ("net", name)
            elif kind == "q" and name in added:
                q_net = new.instances[name][1]["Q"]
                given[port], references[port] = new_values[q_net], ("new", q_net)
            elif kind == "q":
                q_net = old.instances[name][1]["Q"]
                given[port], references[port] = old_values[q_net], ("net", q_net)
            elif kind == "old":
                d_net = old.instances[name][1]["D"]
                given[port], references[port] = old_values[d_net], ("net", d_net)
            elif kind == "net" and name in old_values and name in old.driver:
                given[port], references[port] = old_values[name], ("net", name)
            else:
                fail(f"hand patch input {port} is not port:, q:, old: or net: of a driven net of the database")
        hand_values = hand.simulate(given)
        for port, direction in hand.ports.items():
            if direction != "output":
                continue
            kind, _, name = port.partition(":")
            if kind != "d" or (name not in changed and name not in added):
                fail(f"hand patch output {port} is not d: of a changed or added register")
            if hand_values.get(port) != new_values[new.instances[name][1]["D"]]:
                fail(f"hand patch of {name} differs from the synthesis of the patched RTL")
            references[port] = ("new", f"lostirq_hand_{len(reconnect) + len(hand_next) + 1}")
            if name in added:
                hand_next[name] = references[port]
            else:
                reconnect.append((name, "D", references[port]))
                changed.remove(name)
            print(f"patch: hand patch of {name} agrees with the synthesis on {WIDTH} vectors")
        for name, (master, pins) in hand.instances.items():
            cell = library[master]
            inputs = {}
            output_pin = output = None
            for pin, net in pins.items():
                reference = references.get(net, ("new", f"lostirq_hand_{net}"))
                if pin in cell["outputs"]:
                    output_pin, output = pin, reference[1]
                else:
                    inputs[pin] = reference
            cells.append((master, inputs, output_pin, output))

    registers = []
    for name in added:
        master, pins = new.instances[name]
        clock = pins["CLK"]
        if clock not in ("clk", "clk_axi"):
            fail(f"new register {name} is clocked by {clock}, not by a root clock")
        next_state = hand_next[name] if name in hand_next else copy(pins["D"])
        registers.append((name, clock, pins["Q"], next_state, copy(pins["RESET_B"])))
    for name in changed:
        reconnect.append((name, "D", copy(new.instances[name][1]["D"])))

    # Remove the database's gates that only fed the replaced D pins, keeping every net that the patch reads
    kept = {entry[1] for entry in mapped.values() if entry[0] == "net"}
    kept |= {entry[1] for _, inputs, _, _ in cells for entry in inputs.values() if entry[0] == "net"}
    dead = set()
    released = {(name, "D") for name in changed}
    frontier = [old.instances[name][1]["D"] for name in changed]
    while frontier:
        net = frontier.pop()
        if net not in old.driver:
            continue
        name, _ = old.driver[net]
        master, pins = old.instances[name]
        cell = library.get(master)
        if name in dead or cell is None or cell["sequential"] or master.startswith("sg13g2_tie"):
            continue
        outputs = [pins[pin] for pin in cell["outputs"] if pin in pins]
        used = any(load not in released and load[0] not in dead
                   for output in outputs for load in old.loads.get(output, []))
        used = used or any(output in old.ports for output in outputs)
        used = used or any(output in kept for output in outputs)
        if used:
            continue
        dead.add(name)
        for pin in cell["inputs"]:
            if pin in pins:
                frontier.append(pins[pin])
    # A gate that became dead may free one seen earlier, so repeat until nothing changes
    changed_dead = True
    while changed_dead:
        changed_dead = False
        for name in list(old.instances):
            if name in dead:
                continue
            master, pins = old.instances[name]
            cell = library.get(master)
            if cell is None or cell["sequential"] or not cell["outputs"] or master.startswith("sg13g2_tie"):
                continue
            outputs = [pins[pin] for pin in cell["outputs"] if pin in pins]
            if not outputs or any(output in old.ports for output in outputs):
                continue
            loads = [load for output in outputs for load in old.loads.get(output, [])]
            if not loads:
                continue
            if all(load in released or load[0] in dead for load in loads) and not any(output in kept for output in outputs):
                dead.add(name)
                changed_dead = True

    # Clock leaves of each root clock, from the database's registers of the same clock in the new synthesis
    leaves = {"clk": set(), "clk_axi": set()}
    for name in old.registers:
        if name in new.instances:
            root = new.instances[name][1].get("CLK")
            if root in leaves:
                leaves[root].add(old.instances[name][1]["CLK"])

    # List the nets of the same value as each net that the patch reads, for the stage to take one with room
    # A port must meet a buffer first, and a driver has a fanout limit, so the stage may need another copy.
    read_nets = {entry[1] for _, inputs, _, _ in cells for entry in inputs.values() if entry[0] == "net"}
    read_nets |= {entry[1] for register in registers for entry in register[3:] if entry[0] == "net"}
    read_nets |= {entry[1] for _, _, entry in reconnect if entry[0] == "net"}
    equivalents = {}
    for net in sorted(read_nets):
        equivalents[net] = [other for _, other in by_value.get(old_values[net], [])
                            if other != net and other not in old.ports]

    # Write the patch
    def reference(entry):
        kind, value = entry
        return f"{{{kind} {{{value}}}}}"

    with open(arguments.output, "w") as out:
        out.write(f"# Generated by flow/patch_cones.py from {arguments.old} and {arguments.new}\n")
        out.write("set patch_registers {\n")
        for name, clock, q_net, d_net, reset_net in registers:
            out.write(f"  {{{{{name}}} {clock} {{{q_net}}} {reference(d_net)} {reference(reset_net)}}}\n")
        out.write("}\nset patch_cells {\n")
        for master, inputs, pin, output in cells:
            connections = " ".join(f"{input_pin} {reference(entry)}" for input_pin, entry in sorted(inputs.items()))
            out.write(f"  {{{master} {{{connections}}} {pin} {output}}}\n")
        out.write("}\nset patch_reconnect {\n")
        for name, pin, entry in reconnect:
            out.write(f"  {{{{{name}}} {pin} {reference(entry)}}}\n")
        out.write("}\nset patch_remove {\n")
        for name in sorted(dead):
            out.write(f"  {{{name}}}\n")
        out.write("}\nset patch_equivalents {\n")
        for net in sorted(equivalents):
            out.write(f"  {{{net}}} {{{' '.join('{' + other + '}' for other in equivalents[net])}}}\n")
        out.write("}\nset patch_leaves {\n")
        for root in sorted(leaves):
            out.write(f"  {root} {{{' '.join(sorted(leaves[root]))}}}\n")
        out.write("}\n")
    print(f"patch: {len(registers)} registers, {len(cells)} gates to add, {len(reconnect)} D pins to reconnect, "
          f"{len(dead)} gates to remove")
    for master, inputs, pin, output in cells:
        print(f"patch:   {master} {output} <- " + " ".join(f"{p}={e[1]}" for p, e in sorted(inputs.items())))
    for name in sorted(dead):
        print(f"patch:   remove {old.instances[name][0]} {name}")


if __name__ == "__main__":
    main()

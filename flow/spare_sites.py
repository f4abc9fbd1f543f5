#!/usr/bin/env python3
"""Siting of the spare cell groups."""

import argparse
import math
import re
import sys

import numpy

# Group mix, placed in this order: flip-flops first, ties last
# One flip-flop a group keeps the base within its area limit, since reach alone needs about 60 groups.
MIX = [
    ("flop0", "sg13g2_sdfrbpq_1"),
    ("mux", "sg13g2_mux2_1"), ("delay", "sg13g2_dlygate4sd3_1"), ("buffer", "sg13g2_buf_4"),
    ("aoi", "sg13g2_a21oi_1"), ("oai", "sg13g2_o21ai_1"),
    ("nand0", "sg13g2_nand2_1"), ("nand1", "sg13g2_nand2_1"),
    ("nor0", "sg13g2_nor2_1"), ("nor1", "sg13g2_nor2_1"),
    ("inv0", "sg13g2_inv_1"), ("inv1", "sg13g2_inv_1"),
    ("diode0", "sg13g2_antennanp"), ("diode1", "sg13g2_antennanp"),
    ("tielo0", "sg13g2_tielo"), ("tielo1", "sg13g2_tielo"),
    ("tiehi0", "sg13g2_tiehi"), ("tiehi1", "sg13g2_tiehi"),
]
TIES = ["tielo0", "tielo1", "tiehi0", "tiehi1"]
TIE_FANOUT = 8

# Spread
# Groups go first where a leaf's place also reaches at least SLOT_GAIN_MIN registers not yet reached.
REACH_UM = 150.0
# A group's nearest cell can lie a few um from its centre, and the spare map check measures to the cells
CENTRE_REACH_UM = REACH_UM - 5.0
# Groups that the reach of the placed cells may add, before the stage stops
REACH_ADD_MAX = 10
AREA_PCT = 2.2
AREA_CAP_PCT = 2.5
GROUP_RADIUS_UM = 40.0
HALO_UM = 20.0
PIN_EDGE_UM = 10.0
SLOT_GAIN_MIN = 60

# Clock leaves with room for a spare flip-flop
LEAF_FANOUT = 8
LEAF_SETUP_NS = 0.2
LEAF_HOLD_NS = 0.1
ARRIVAL_BUDGET_PS = 5.0

# Spares keep clear of near-critical cells, of their output wires and of the clock trunks (the nets with a
# non-default rule), whose delay a tie wire alongside would add to
CRITICAL_CELL_UM = 10.0
CRITICAL_WIRE_UM = 5.0

# Free Metal2 tracks over every spare pin, so that the router reaches it past the held wires
TRACK_PITCH = 480
WIRE_MARGIN = 300

# The waiting change: gate groups at the drivers of its inputs that need one, merged within this distance, and
# flip-flops for each clock. An input needs a group beside its driver where its arrival lies within
# ANCHOR_PATH_NS of the period of a clock that it reaches through the change, which leaves little room for the
# change's gates and a long wire, or where the driver's own worst setup slack is under ANCHOR_NET_NS, which a long
# wire's load on the release's net would take (about 4.3 ps/fF at drive 1, 14 to 22 fF from 150 um off).
ANCHOR_MERGE_UM = 80.0
ANCHOR_PATH_NS = 2.0
ANCHOR_NET_NS = 0.5
PATCH_FLOPS = 2
GROUP_FLOPS = sum(1 for role, _ in MIX if role.startswith("flop"))



def log(text):
    print(f"spares: {text}", flush=True)


def fail(text):
    print(f"spares: FAIL: {text}", flush=True)
    sys.exit(1)


# Views

def read_lefs(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": (0, 0), "class": "", "pins": {}, "outputs": set()}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macros[name]["pins"][pin] = []
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                macros[name]["outputs"].add(pin)
            elif words[0] == "RECT" and pin is not None:
                macros[name]["pins"][pin].append(tuple(float(value) for value in words[1:5]))
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return macros


def read_def(path):
    text = open(path).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
        x, y, orient, count, step = match.groups()
        rows.append((int(y), int(x), int(x) + int(count) * int(step), orient))
    start = text.find("\nCOMPONENTS ")
    end = text.find("END COMPONENTS")
    components = []
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", text[start:end], re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if place:
            components.append((name, master, int(place.group(1)), int(place.group(2)), place.group(3)))
    start = text.find("\nNETS ")
    end = text.find("END NETS")
    nets = {}
    for entry in text[start:end].split("\n    - ")[1:]:
        nets[entry.split()[0]] = entry
    return dbu, rows, components, nets


def route_shapes(entry):
    """Yield (layer, x1, y1, x2, y2) for every wire segment, via point and patch of a DEF net."""
    routed = entry.find("+ ROUTED")
    if routed < 0:
        return
    body = entry[routed + len("+ ROUTED"):]
    for statement in re.split(r"\bNEW\b", body):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer = tokens[0]
        last = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if last is not None:
                    yield (layer, min(last[0], x), min(last[1], y), max(last[0], x), max(last[1], y))
                last = (x, y)
                index = close + 1
            elif token == "RECT":
                close = tokens.index(")", index)
                dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:close])
                yield (layer, last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2)
                index = close + 1
            elif token in ("MASK", "STYLE", "TAPERRULE"):
                index += 2
            elif token in (";", "TAPER", "+", "SHAPE", "SOURCE", "USE", "WEIGHT", "NONDEFAULTRULE") or last is None:
                index += 1
            else:
                # A via at the last point: it joins its two metals there
                via_layers = re.match(r"Via(\d)", token)
                if via_layers:
                    below = int(via_layers.group(1))
                    for metal in (below, below + 1):
                        yield (f"Metal{metal}", last[0], last[1], last[0], last[1])
                index += 1


# Liberty

def delay_per_ff(liberty, cell, slew, load):
    """Largest slope of the cell's output delay with load, in ps per fF, at its working point."""
    start = re.search(r'cell\s*\(\s*"?%s"?\s*\)' % cell, liberty)
    if not start:
        fail(f"no cell {cell} in the slow Liberty")
    end = liberty.find("\n  cell (", start.end())
    text = liberty[start.start():end if end > 0 else len(liberty)]
    slopes = []
    for kind in ("cell_rise", "cell_fall"):
        for block in re.finditer(kind + r"\s*\(\w+\)\s*\{(.*?)\}", text, re.S):
            body = block.group(1)
            slews = [float(value) for value in re.search(r'index_1 \("([^"]*)"', body).group(1).split(",")]
            loads = [float(value) for value in re.search(r'index_2 \("([^"]*)"', body).group(1).split(",")]
            values = [[float(value) for value in row.split(",")]
                      for row in re.findall(r'"([-0-9.,\s]+)"', body[body.find("values"):])]
            row = min(range(len(slews)), key=lambda index: abs(slews[index] - slew))
            column = max(0, min(len(loads) - 2, max(index for index in range(len(loads)) if loads[index] <= load)))
            slopes.append((values[row][column + 1] - values[row][column]) / (loads[column + 1] - loads[column]))
    if not slopes:
        fail(f"no delay tables for {cell}")
    return max(slopes)


def pin_capacitance(liberty, cell, pin):
    start = re.search(r'cell\s*\(\s*"?%s"?\s*\)' % cell, liberty)
    text = liberty[start.start():]
    match = re.search(r'pin\s*\(\s*"?%s"?\s*\)\s*\{[^}]*?\bcapacitance\s*:\s*([0-9.eE+-]+)' % pin, text, re.S)
    if not match:
        fail(f"no capacitance of {cell}/{pin}")
    return float(match.group(1))


def wire_capacitance(platform_rc, layer):
    for line in open(platform_rc):
        match = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+\S+\s+-capacitance\s+(\S+)", line)
        if match and match.group(1) == layer:
            return float(match.group(2))
    fail(f"no capacitance of {layer} in {platform_rc}")


# Geometry

def pin_offset(macro, pin, orient, dbu):
    """Centre of a pin's first shape from the cell's origin, in dbu, for rows of orientation N or FS."""
    x1, y1, x2, y2 = macro["pins"][pin][0]
    width, height = macro["size"]
    x = (x1 + x2) / 2
    y = (y1 + y2) / 2
    if orient == "FS":
        y = height - y
    return int(x * dbu), int(y * dbu)


def segment_distance(x, y, box):
    _, x1, y1, x2, y2 = box
    return max(x1 - x, 0, x - x2) + max(y1 - y, 0, y - y2)


class Rows:
    """Free spans of every row, from its filler cells."""

    def __init__(self, rows, components, macros, dbu):
        self.height = None
        self.orient = {}
        self.origin = {}
        self.free = {}
        self.fillers = {}
        for y, x_low, x_high, orient in rows:
            self.orient[y] = orient
            self.origin.setdefault(y, []).append((x_low, x_high))
        for name, master, x, y, orient in components:
            view = macros.get(master)
            if view is None or view["class"] != "CORE SPACER":
                continue
            width = int(round(view["size"][0] * dbu))
            self.height = int(round(view["size"][1] * dbu))
            self.fillers.setdefault(y, []).append((x, x + width, name))
        for y in self.fillers:
            self.fillers[y].sort()
            spans = []
            for x_low, x_high, _ in self.fillers[y]:
                if spans and spans[-1][1] == x_low:
                    spans[-1][1] = x_high
                else:
                    spans.append([x_low, x_high])
            self.free[y] = spans

    def near(self, x, y, radius):
        for row_y in self.free:
            if abs(row_y - y) > radius:
                continue
            for x_low, x_high in self.free[row_y]:
                if x_high >= x - radius and x_low <= x + radius:
                    yield row_y, x_low, x_high

    def claim(self, y, x_low, x_high):
        spans = []
        for low, high in self.free[y]:
            if high <= x_low or low >= x_high:
                spans.append([low, high])
                continue
            if low < x_low:
                spans.append([low, x_low])
            if high > x_high:
                spans.append([x_high, high])
        self.free[y] = spans
        return [name for low, high, name in self.fillers[y] if high > x_low and low < x_high]


class Tracks:
    """Metal2 tracks that the release's wires take over each row."""

    def __init__(self, nets, row_height):
        self.used = {}
        self.height = row_height
        for entry in nets.values():
            # A net with a non-default rule (the clock trees' wider spacing) takes the next track on each side too
            margin = WIRE_MARGIN + (TRACK_PITCH if "+ NONDEFAULTRULE" in entry else 0)
            for layer, x1, y1, x2, y2 in route_shapes(entry):
                if layer != "Metal2":
                    continue
                for track in range(-(-(x1 - margin) // TRACK_PITCH), (x2 + margin) // TRACK_PITCH + 1):
                    for row in range((y1 - margin) // row_height, (y2 + margin) // row_height + 1):
                        self.used.setdefault(row, set()).add(track)

    def reachable(self, y, x, macro, dbu):
        """Tell whether every track over each signal pin of a cell at x, and one track on each side, is free."""
        used = self.used.get(y // self.height, set())
        for pin, shapes in macro["pins"].items():
            if pin in ("VDD", "VSS") or not shapes:
                continue
            low = x + int(min(shape[0] for shape in shapes) * dbu)
            high = x + int(max(shape[2] for shape in shapes) * dbu)
            if any(track in used for track in range(-(-low // TRACK_PITCH), high // TRACK_PITCH + 1)):
                return False
        return True


class Keepout:
    """Row spans that spares leave free, around near-critical cells and wires."""

    def __init__(self, row_height):
        self.spans = {}
        self.height = row_height

    def add(self, x1, y1, x2, y2):
        for row in range(y1 // self.height, y2 // self.height + 1):
            self.spans.setdefault(row, []).append((x1, x2))

    def clear(self, y, x_low, x_high):
        return not any(low < x_high and x_low < high for low, high in self.spans.get(y // self.height, ()))


class WireIndex:
    """Wire shapes of near-critical nets and clock trunks, to tell whether a straight line crosses one."""

    def __init__(self, bucket):
        self.bucket = bucket
        self.boxes = {}

    def add(self, x1, y1, x2, y2):
        for bx in range(x1 // self.bucket, x2 // self.bucket + 1):
            for by in range(y1 // self.bucket, y2 // self.bucket + 1):
                self.boxes.setdefault((bx, by), []).append((x1, y1, x2, y2))

    def crosses(self, x0, y0, x1, y1):
        seen = set()
        for bx in range(min(x0, x1) // self.bucket, max(x0, x1) // self.bucket + 1):
            for by in range(min(y0, y1) // self.bucket, max(y0, y1) // self.bucket + 1):
                for box in self.boxes.get((bx, by), ()):
                    if box in seen:
                        continue
                    seen.add(box)
                    if segment_meets_box(x0, y0, x1, y1, box):
                        return True
        return False


def segment_meets_box(x0, y0, x1, y1, box):
    """Tell whether the segment from (x0, y0) to (x1, y1) meets the box (Liang-Barsky clipping)."""
    low, high = 0.0, 1.0
    for delta, start, edge_low, edge_high in ((x1 - x0, x0, box[0], box[2]), (y1 - y0, y0, box[1], box[3])):
        if delta == 0:
            if start < edge_low or start > edge_high:
                return False
            continue
        t1, t2 = (edge_low - start) / delta, (edge_high - start) / delta
        if t1 > t2:
            t1, t2 = t2, t1
        low, high = max(low, t1), min(high, t2)
        if low > high:
            return False
    return True


# Siting

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("lefs")
    parser.add_argument("data")
    parser.add_argument("slow_lib")
    parser.add_argument("platform_rc")
    parser.add_argument("plan")
    parser.add_argument("record")
    parser.add_argument("--prefix", default="spare")
    parser.add_argument("--area-limit", type=float, required=True,
                        help="the revision's limit on standard-cell area with the groups, in um2")
    arguments = parser.parse_args()

    macros = read_lefs(arguments.lefs.split())
    dbu, rows, components, nets = read_def(arguments.def_file)
    liberty = open(arguments.slow_lib).read()
    log(f"{len(components)} components, {len(nets)} nets, {len(rows)} rows")
    row_set = Rows(rows, components, macros, dbu)
    tracks = Tracks(nets, row_set.height)
    log(f"{sum(len(spans) for spans in row_set.free.values())} free spans in {len(row_set.free)} rows")

    def size(master):
        width, height = macros[master]["size"]
        return int(round(width * dbu)), int(round(height * dbu))

    # Registers, logic area and SRAM pin edges
    registers = []
    logic = []
    blocks = []
    for name, master, x, y, orient in components:
        view = macros.get(master)
        if view is None:
            fail(f"no LEF view of {master}")
        width, height = size(master)
        if view["class"].startswith("BLOCK"):
            pin_y = [y1 for shapes in view["pins"].values() for _, y1, _, _ in shapes]
            bottom = sum(1 for value in pin_y if value < view["size"][1] / 2) > len(pin_y) / 2
            edge = y if (bottom == (orient in ("N", "FN"))) else y + height
            blocks.append((name, x, y, x + width, y + height, edge))
            continue
        if view["class"] == "CORE SPACER":
            continue
        centre = (x + width // 2, y + height // 2)
        logic.append((centre, width * height))
        if "CLK" in view["pins"] and re.match(r"sg13g2_(s?df|dl)", master):
            registers.append((name, centre))
    cell_area = sum(area for _, area in logic) / dbu / dbu
    log(f"{len(registers)} registers, {cell_area:.0f} um2 of cells, {len(blocks)} macros")

    def clear_of_blocks(x_low, y_low, x_high, y_high):
        for name, bx1, by1, bx2, by2, edge in blocks:
            gap_x = max(bx1 - x_high, x_low - bx2, 0)
            gap_y = max(by1 - y_high, y_low - by2, 0)
            if gap_x < HALO_UM * dbu and gap_y < HALO_UM * dbu:
                return False
            if bx1 - PIN_EDGE_UM * dbu < x_high and x_low < bx2 + PIN_EDGE_UM * dbu:
                if min(abs(y_low - edge), abs(y_high - edge)) < PIN_EDGE_UM * dbu:
                    return False
        return True

    # Clock leaves with room, their stub limits and wires
    flop = "sg13g2_sdfrbpq_1"
    clock_pin_ff = pin_capacitance(liberty, flop, "CLK") * 1000
    wire_ff_um = wire_capacitance(arguments.platform_rc, "Metal2") * 1000 * 1.12
    leaves = []
    inputs = []
    periods = {}
    critical = []
    for line in open(arguments.data):
        words = line.split()
        if words[0] == "leaf":
            name, clock, gated, sinks, setup, hold, master, slew, load, x, y = words[1:12]
            if gated == "1" or clock not in ("clk", "clk_axi"):
                continue
            if int(sinks) >= LEAF_FANOUT or float(setup) < LEAF_SETUP_NS or float(hold) < LEAF_HOLD_NS:
                continue
            slope = delay_per_ff(liberty, master, float(slew), float(load))
            stub = (ARRIVAL_BUDGET_PS / slope - clock_pin_ff) / wire_ff_um
            entry = nets.get(name)
            if entry is None:
                fail(f"leaf {name} is not in the DEF")
            shapes = [shape for shape in route_shapes(entry) if shape[0].startswith("Metal")]
            leaves.append({"name": name, "clock": clock, "sinks": int(sinks), "setup": float(setup),
                           "hold": float(hold), "slope": slope, "stub": stub, "shapes": shapes,
                           "driver": (int(x), int(y))})
        elif words[0] == "critical":
            match = re.match(r"critical (\{[^}]*\}|\S+) (-?\d+) (-?\d+) (-?\d+) (-?\d+) \{?(.*?)\}?$", line.strip())
            critical.append((int(match.group(2)), int(match.group(3)), int(match.group(4)), int(match.group(5)),
                             match.group(6).replace("{", "").replace("}", "").split()))
        elif words[0] == "input":
            match = re.match(r"input (\{[^}]*\}|\S+) (\S+) (\S+) (\S+) (\S+) \{?(.*?)\}?$", line.strip())
            if not match:
                fail(f"unparsed input line: {line.strip()}")
            name, arrival, slack, x, y, reached = match.groups()
            clocks = re.findall(r"(?:^|[{\s])(clk_axi|clk)(?=\s)", reached)
            inputs.append((name.strip("{}"), float(arrival), float(slack), int(x), int(y), clocks))
        elif words[0] == "period":
            periods[words[1]] = float(words[2])
    log(f"{len(leaves)} ungated clock leaves with room; CLK pin {clock_pin_ff:.2f} fF, wire {wire_ff_um:.3f} fF/um")
    if not leaves:
        fail("no clock leaf has room")
    keepout = Keepout(row_set.height)
    cell_margin = int(CRITICAL_CELL_UM * dbu)
    wire_margin = int(CRITICAL_WIRE_UM * dbu)
    critical_nets = set()
    for x1, y1, x2, y2, names in critical:
        keepout.add(x1 - cell_margin, y1 - cell_margin, x2 + cell_margin, y2 + cell_margin)
        critical_nets.update(names)
    # A group's cells lie on its centre's side of every such wire, so that the group's tie wires need not cross one
    guarded = WireIndex(int(GROUP_RADIUS_UM * dbu / 2))
    wires = 0
    for name in critical_nets:
        entry = nets.get(name) or nets.get(name.replace("[", "\\[").replace("]", "\\]"))
        if entry is None:
            fail(f"critical net {name} is not in the DEF")
        for layer, x1, y1, x2, y2 in route_shapes(entry):
            keepout.add(x1 - wire_margin, y1 - wire_margin, x2 + wire_margin, y2 + wire_margin)
            if layer.startswith("Metal"):
                guarded.add(x1, y1, x2, y2)
            wires += 1
    trunks = 0
    for name, entry in nets.items():
        if "+ NONDEFAULTRULE" not in entry:
            continue
        trunks += 1
        for layer, x1, y1, x2, y2 in route_shapes(entry):
            keepout.add(x1 - wire_margin, y1 - wire_margin, x2 + wire_margin, y2 + wire_margin)
            if layer.startswith("Metal"):
                guarded.add(x1, y1, x2, y2)
            wires += 1
    log(f"{len(critical)} near-critical cells, and {wires} shapes of their {len(critical_nets)} nets and of "
        f"{trunks} clock trunks, kept clear")

    # Flip-flop places on each leaf: a free span whose CLK pin lies within the leaf's stub of its wires
    flop_width, flop_height = size(flop)
    slots = []
    for leaf in leaves:
        limit = leaf["stub"] * dbu
        if limit <= 0:
            continue
        xs = [value for shape in leaf["shapes"] for value in (shape[1], shape[3])]
        ys = [value for shape in leaf["shapes"] for value in (shape[2], shape[4])]
        box = (min(xs) - flop_width - limit, min(ys) - flop_height - limit, max(xs) + limit, max(ys) + limit)
        for row_y, x_low, x_high in row_set.near((box[0] + box[2]) / 2, (box[1] + box[3]) / 2,
                                                 max(box[2] - box[0], box[3] - box[1]) / 2 + flop_width):
            if row_y < box[1] or row_y > box[3]:
                continue
            pin_x, pin_y = pin_offset(macros[flop], "CLK", row_set.orient[row_y], dbu)
            origin = min(low for low, high in row_set.origin[row_y] if low <= x_low < high) if any(
                low <= x_low < high for low, high in row_set.origin[row_y]) else x_low
            x = origin + -(-(x_low - origin) // 480) * 480
            while x + flop_width <= x_high:
                stub = min(segment_distance(x + pin_x, row_y + pin_y, shape) for shape in leaf["shapes"])
                if stub <= limit and tracks.reachable(row_y, x, macros[flop], dbu) and \
                        keepout.clear(row_y, x, x + flop_width) and \
                        clear_of_blocks(x, row_y, x + flop_width, row_y + flop_height):
                    slots.append({"leaf": leaf, "x": x, "y": row_y, "stub": stub / dbu})
                x += 480
    log(f"{len(slots)} flip-flop places within a leaf's stub, on "
        f"{len({slot['leaf']['name'] for slot in slots})} leaves")

    # Group centres: anchors of the waiting change, then reach, then density
    group_area = sum(size(master)[0] * size(master)[1] for _, master in MIX) / dbu / dbu
    # Density groups stop at AREA_PCT, and below the revision's area limit
    target = min(int(math.ceil(AREA_PCT / 100 * cell_area / group_area)),
                 int(math.floor((arguments.area_limit - cell_area) / group_area)))
    centres = []

    def nearest_slot(x, y, clock, taken, used_leaves):
        best = None
        for slot in slots:
            if slot["leaf"]["clock"] != clock or (slot["x"], slot["y"]) in taken:
                continue
            if slot["leaf"]["name"] in used_leaves:
                continue
            if any(ty == slot["y"] and abs(tx - slot["x"]) < flop_width for tx, ty in taken):
                continue
            distance = abs(slot["x"] - x) + abs(slot["y"] - y)
            if best is None or distance < best[0]:
                best = (distance, slot)
        return best

    pairs = {}
    # A group at the driver of each input of the waiting change, which the keep-out does not move: a gate of the
    # change beside the driver adds a stub to the release's net, where a gate farther off would add a long wire
    taken = set()
    for clock in {clock for _, _, _, _, _, reached in inputs for clock in reached}:
        if clock not in periods:
            fail(f"no period of clock {clock} in {arguments.data}")
    needing = 0
    for name, arrival, slack, x, y, reached in sorted(inputs, key=lambda item: -item[1]):
        if not reached or arrival <= 0.0:
            continue
        if slack >= ANCHOR_NET_NS and all(periods[clock] - arrival >= ANCHOR_PATH_NS for clock in reached):
            continue
        needing += 1
        if any(abs(x - cx) + abs(y - cy) < ANCHOR_MERGE_UM * dbu for cx, cy, _, _ in centres):
            continue
        centres.append((x, y, None, f"patch input {name}"))
    log(f"{needing} of {len(inputs)} patch inputs need a group at their driver, in {len(centres)} groups")

    # Two flip-flops on leaves of each clock of the change's registers, near the driver of its latest input there.
    # The metal-only stage gives each leaf one new sink at most, so the two lie on different leaves.
    latest = {}
    for name, arrival, slack, x, y, reached in sorted(inputs, key=lambda item: -item[1]):
        for clock in reached:
            latest.setdefault(clock, (x, y))
    for clock, (x, y) in sorted(latest.items()):
        found = 0
        used_leaves = set()
        while found < PATCH_FLOPS:
            best = nearest_slot(x, y, clock, taken, used_leaves)
            if best is None:
                fail(f"no flip-flop place on a free leaf of {clock} for the waiting change")
            slot = best[1]
            taken.add((slot["x"], slot["y"]))
            used_leaves.add(slot["leaf"]["name"])
            second = None
            if found + 1 < PATCH_FLOPS and GROUP_FLOPS > 1:
                for other in sorted(slots, key=lambda item: abs(item["x"] - slot["x"]) + abs(item["y"] - slot["y"])):
                    if abs(other["x"] - slot["x"]) + abs(other["y"] - slot["y"]) > GROUP_RADIUS_UM * dbu:
                        break
                    if other["leaf"]["clock"] != clock or (other["x"], other["y"]) in taken:
                        continue
                    if other["leaf"]["name"] in used_leaves:
                        continue
                    if any(ty == other["y"] and abs(tx - other["x"]) < flop_width for tx, ty in taken):
                        continue
                    second = other
                    break
            if second:
                taken.add((second["x"], second["y"]))
                used_leaves.add(second["leaf"]["name"])
            centres.append((slot["x"], slot["y"], slot, f"patch register on {clock}"))
            pairs[len(centres) - 1] = second
            found += 2 if second else 1
    log(f"{len(centres)} groups at the drivers of the patch's inputs")
    # The places of the change's flip-flops are kept for their own groups
    reserved = {(item["x"], item["y"]) for number, (_, _, slot, reason) in enumerate(centres)
                if reason.startswith("patch register") for item in (slot, pairs.get(number)) if item is not None}

    def overlaps_reserved(item):
        return any(ry == item["y"] and abs(rx - item["x"]) < flop_width for rx, ry in reserved)

    register_x = numpy.array([x for _, (x, y) in registers], dtype=float)
    register_y = numpy.array([y for _, (x, y) in registers], dtype=float)

    def covered_by(cx, cy):
        inside = numpy.hypot(register_x - cx, register_y - cy) <= CENTRE_REACH_UM * dbu
        return set(numpy.nonzero(inside)[0].tolist())

    covered = set()
    for cx, cy, _, _ in centres:
        covered |= covered_by(cx, cy)
    anchored = len(centres)
    candidates = [(slot["x"], slot["y"], slot) for slot in slots if not overlaps_reserved(slot)]
    step = 20 * dbu
    for row_y in sorted(row_set.free):
        if row_y % (2 * row_set.height) != 0:
            continue
        for x_low, x_high in row_set.free[row_y]:
            for x in range(x_low - x_low % step + step, x_high, step):
                # A centre in the keep-out would put the group's cells far from it, out of the reach it counts
                if clear_of_blocks(x, row_y, x + 1, row_y + 1) and keepout.clear(row_y, x, x + 1):
                    candidates.append((x, row_y, None))
    reach = [covered_by(x, y) for x, y, _ in candidates]
    log(f"{len(candidates)} candidate centres")
    # Cover from the leaves' places first, while each new group still reaches enough registers
    while True:
        gains = [len(items - covered) if candidates[item][2] else 0 for item, items in enumerate(reach)]
        index = max(range(len(candidates)), key=lambda item: gains[item])
        if gains[index] < SLOT_GAIN_MIN:
            break
        x, y, slot = candidates[index]
        centres.append((x, y, slot, "reach"))
        covered |= reach[index]
    log(f"{len(centres)} groups on leaves' places")
    while len(covered) < len(registers):
        gains = [len(items - covered) for items in reach]
        index = max(range(len(candidates)), key=lambda item: gains[item])
        if gains[index] == 0:
            fail(f"{len(registers) - len(covered)} registers lie beyond {CENTRE_REACH_UM} um of every place")
        x, y, slot = candidates[index]
        centres.append((x, y, slot, "reach"))
        covered |= reach[index]
    log(f"{len(centres)} groups after reach")

    # Drop groups that others cover, then move the rest onto a leaf's place where the reach allows
    def count_cover(items):
        counts = numpy.zeros(len(registers), dtype=int)
        for cx, cy, _, _ in items:
            counts[list(covered_by(cx, cy))] += 1
        return counts

    counts = count_cover(centres)
    for index in range(len(centres) - 1, anchored - 1, -1):
        mine = list(covered_by(centres[index][0], centres[index][1]))
        if all(counts[item] > 1 for item in mine):
            counts[mine] -= 1
            del centres[index]
    moved = 0
    for index in range(anchored, len(centres)):
        cx, cy, slot, reason = centres[index]
        if slot:
            continue
        mine = covered_by(cx, cy)
        alone = {item for item in mine if counts[item] == 1}
        for other in sorted(slots, key=lambda item: abs(item["x"] - cx) + abs(item["y"] - cy)):
            if abs(other["x"] - cx) + abs(other["y"] - cy) > REACH_UM * dbu:
                break
            if overlaps_reserved(other):
                continue
            if alone <= covered_by(other["x"], other["y"]):
                new_cover = list(covered_by(other["x"], other["y"]))
                counts[list(mine)] -= 1
                counts[new_cover] += 1
                centres[index] = (other["x"], other["y"], other, reason)
                moved += 1
                break
    taken = {(slot["x"], slot["y"]) for _, _, slot, _ in centres if slot} | reserved
    log(f"{len(centres)} groups after pruning, {moved} moved onto a leaf's place, "
        f"{sum(1 for centre in centres if centre[2] is None)} with none")

    # Add groups where the logic per group is densest
    logic_x = numpy.array([x for (x, y), _ in logic], dtype=float)
    logic_y = numpy.array([y for (x, y), _ in logic], dtype=float)
    logic_area = numpy.array([area for _, area in logic], dtype=float)
    while len(centres) < target:
        best = None
        for slot in slots:
            x, y = slot["x"], slot["y"]
            if (x, y) in taken:
                continue
            if any(abs(x - cx) + abs(y - cy) < 2 * GROUP_RADIUS_UM * dbu for cx, cy, _, _ in centres):
                continue
            area = float(logic_area[numpy.abs(logic_x - x) + numpy.abs(logic_y - y) <= REACH_UM * dbu].sum())
            groups_near = sum(1 for cx, cy, _, _ in centres if math.hypot(cx - x, cy - y) <= REACH_UM * dbu)
            score = area / (1 + groups_near)
            if best is None or score > best[0]:
                best = (score, slot)
        if best is None:
            break
        taken.add((best[1]["x"], best[1]["y"]))
        centres.append((best[1]["x"], best[1]["y"], best[1], "density"))
    log(f"{len(centres)} groups after density, {target} aimed at")

    # Place each group's cells near its centre
    groups = []
    crowded_cells = []
    crossing_cells = []
    # Claim the flip-flops' places on the leaves first, so that no group's other cells take them
    def slot_free(slot):
        return any(low <= slot["x"] and slot["x"] + flop_width <= high for low, high in row_set.free[slot["y"]])

    flop_plan = {}

    def plan_flops(number, cx, cy, slot, reason):
        chosen = [item for item in (slot, pairs.get(number)) if item is not None and slot_free(item)]
        if reason.startswith("patch register") and len(chosen) != len([item for item in (slot, pairs.get(number))
                                                                       if item is not None]):
            fail(f"the place of a flip-flop of the waiting change at ({cx / dbu:.1f}, {cy / dbu:.1f}) is taken")
        clock = chosen[0]["leaf"]["clock"] if chosen else None
        for other in sorted(slots, key=lambda item: (clock is not None and item["leaf"]["clock"] != clock,
                                                     abs(item["x"] - cx) + abs(item["y"] - cy))):
            if len(chosen) >= GROUP_FLOPS:
                break
            if abs(other["x"] - cx) + abs(other["y"] - cy) > GROUP_RADIUS_UM * dbu or other in chosen:
                continue
            if overlaps_reserved(other) and other not in (slot, pairs.get(number)):
                continue
            if not reason.startswith("patch input") and chosen and \
                    guarded.crosses(chosen[0]["x"] + flop_width // 2, chosen[0]["y"] + flop_height // 2,
                                    other["x"] + flop_width // 2, other["y"] + flop_height // 2):
                continue
            if not slot_free(other) or any(item["y"] == other["y"] and abs(item["x"] - other["x"]) < flop_width
                                           for item in chosen):
                continue
            chosen.append(other)
        claimed = []
        for item in chosen:
            claimed += row_set.claim(item["y"], item["x"], item["x"] + flop_width)
        flop_plan[number] = (chosen, claimed)

    for number, (cx, cy, slot, reason) in enumerate(centres):
        plan_flops(number, cx, cy, slot, reason)

    def place_group(number, cx, cy, slot, reason):
        name = f"{arguments.prefix}_{number:02d}"
        cells = []
        flop_slots, claimed = flop_plan[number]
        fillers = list(claimed)
        anchored_group = reason.startswith("patch input")
        # The group's first cell is the point whose side of each guarded wire the others keep
        reference = [(slot_item["x"] + flop_width // 2, slot_item["y"] + flop_height // 2)
                     for slot_item in flop_slots[:1]]

        def place_cell(role, master, at_x, at_y):
            width, height = size(master)
            place = None
            if role.startswith("flop") and len(flop_slots) > int(role[-1]):
                chosen = flop_slots[int(role[-1])]
                orient = "R0" if row_set.orient[chosen["y"]] == "N" else "MX"
                cells.append((f"{name}_{role}", master, chosen["x"], chosen["y"], orient, role))
                return
            radius = GROUP_RADIUS_UM
            crowded_best = None
            while place is None and radius <= 8 * GROUP_RADIUS_UM:
                best = None
                for row_y, x_low, x_high in row_set.near(at_x, at_y, radius * dbu):
                    origin = min((low for low, high in row_set.origin[row_y] if low <= x_low < high), default=x_low)
                    x = origin + -(-(x_low - origin) // 480) * 480
                    while x + width <= x_high:
                        if abs(x - at_x) <= radius * dbu and clear_of_blocks(x, row_y, x + width, row_y + height) and \
                                (anchored_group or keepout.clear(row_y, x, x + width)):
                            crowded = not tracks.reachable(row_y, x, macros[master], dbu)
                            crossing = not anchored_group and bool(reference) and \
                                guarded.crosses(reference[0][0], reference[0][1], x + width // 2, row_y + height // 2)
                            distance = abs(x + width / 2 - at_x) + abs(row_y + height / 2 - at_y)
                            if best is None or (crowded, crossing, distance) < best[0]:
                                best = ((crowded, crossing, distance), row_y, x)
                        x += 480
                # A place across a guarded wire is taken only once twice the group's radius finds none on this side
                if best is not None and not best[0][0] and (not best[0][1] or radius >= 2 * GROUP_RADIUS_UM):
                    place = (best[1], best[2])
                    if best[0][1]:
                        crossing_cells.append(f"{name}_{role}")
                elif best is not None and crowded_best is None:
                    crowded_best = best
                radius *= 2
            if place is None and crowded_best is not None:
                if crowded_best[0][0]:
                    crowded_cells.append(f"{name}_{role}")
                if crowded_best[0][1]:
                    crossing_cells.append(f"{name}_{role}")
                place = (crowded_best[1], crowded_best[2])
            if place is None:
                fail(f"{name}: no free place for {role} within {8 * GROUP_RADIUS_UM} um of the centre")
            row_y, x = place
            if not reference:
                reference.append((x + width // 2, row_y + height // 2))
            fillers.extend(row_set.claim(row_y, x, x + width))
            orient = "R0" if row_set.orient[row_y] == "N" else "MX"
            cells.append((f"{name}_{role}", master, x, row_y, orient, role))

        # Place the cells, then each tie at the centre of the pins that it holds, so that its wires stay short
        for role, master in MIX:
            if not role.startswith("tie"):
                place_cell(role, master, cx, cy)

        # Tie every input to the group's own tie cells, at most eight pins each
        pins = []
        for cell_name, master, _, _, _, role in cells:
            if role.startswith(("tie", "diode")):
                continue
            for pin, shapes in macros[master]["pins"].items():
                if pin in ("VDD", "VSS") or pin in macros[master]["outputs"]:
                    continue
                pins.append((cell_name, pin, master))
        high = [pin for pin in pins if pin[1] == "RESET_B"]
        low_flop = [pin for pin in pins if pin[2] == flop and pin[1] != "RESET_B"]
        logic_pins = [pin for pin in pins if pin[2] != flop]
        ties = {"tielo0": low_flop, "tiehi0": high, "tielo1": [], "tiehi1": []}
        for pin in logic_pins:
            for tie in ("tielo1", "tiehi0", "tiehi1"):
                if len(ties[tie]) < TIE_FANOUT:
                    ties[tie].append(pin)
                    break
            else:
                fail(f"{name}: the tie cells cannot take every input")
        for tie in TIES:
            if len(ties[tie]) > TIE_FANOUT:
                fail(f"{name}: {tie} would drive {len(ties[tie])} pins")
        places = {cell[0]: cell for cell in cells}
        for tie in TIES:
            loads = [places[cell_name] for cell_name, _, _ in ties[tie]]
            at_x = sum(cell[2] + size(cell[1])[0] // 2 for cell in loads) // max(1, len(loads))
            at_y = sum(cell[3] + size(cell[1])[1] // 2 for cell in loads) // max(1, len(loads))
            place_cell(tie, dict(MIX)[tie], at_x if loads else cx, at_y if loads else cy)
        groups.append({"name": name, "centre": (cx, cy), "reason": reason, "cells": cells, "fillers": fillers,
                       "ties": ties, "slots": flop_slots})

    for number, (cx, cy, slot, reason) in enumerate(centres):
        place_group(number, cx, cy, slot, reason)

    # Reach of the placed cells. Where free sites near a centre are few, a group's cells can lie farther from it than
    # the 5 um that the centres' reach allows, so a group is added for the registers that no placed cell reaches.
    def placed_nearest():
        nearest = numpy.full(len(registers), numpy.inf)
        for group in groups:
            for _, master, x, y, _, _ in group["cells"]:
                width, height = size(master)
                nearest = numpy.minimum(nearest, numpy.hypot(register_x - (x + width / 2), register_y - (y + height / 2)))
        return nearest

    used = set()
    for _ in range(REACH_ADD_MAX + 1):
        far = set(numpy.nonzero(placed_nearest() > REACH_UM * dbu)[0].tolist())
        if not far:
            break
        gains = [0 if item in used else len(items & far) for item, items in enumerate(reach)]
        index = max(range(len(candidates)), key=lambda item: gains[item])
        if gains[index] == 0 or len(used) == REACH_ADD_MAX:
            fail(f"{len(far)} registers lie beyond {REACH_UM} um of every placed spare cell")
        used.add(index)
        x, y, slot = candidates[index]
        centres.append((x, y, slot, "reach of placed cells"))
        plan_flops(len(centres) - 1, *centres[-1])
        place_group(len(centres) - 1, *centres[-1])
    log(f"{len(used)} groups added for the reach of the placed cells, farthest register "
        f"{float(placed_nearest().max()) / dbu:.1f} um from a placed cell (limit {REACH_UM:.0f})")

    log(f"{len(crowded_cells)} cells placed with a pin under the release's Metal2: {' '.join(crowded_cells)}")
    log(f"{len(crossing_cells)} cells placed across a near-critical wire or clock trunk from their group's first cell: "
        f"{' '.join(crossing_cells)}")

    if len(groups) * group_area > AREA_CAP_PCT / 100 * cell_area:
        fail(f"{len(groups)} groups take more than {AREA_CAP_PCT}% of the release's standard-cell area")
    if cell_area + len(groups) * group_area >= arguments.area_limit:
        fail(f"{len(groups)} groups bring the standard cells to {cell_area + len(groups) * group_area:.0f} um2, "
             f"over the limit of {arguments.area_limit:.0f} um2")

    # Plan for the stage
    with open(arguments.plan, "w") as plan:
        plan.write(f"# Generated by flow/spare_sites.py from {arguments.def_file}\n")
        plan.write("set spare_groups {\n")
        for group in groups:
            cells = " ".join("{%s %s %d %d %s}" % cell[:5] for cell in group["cells"])
            ties = " ".join("{%s_%s {%s}}" % (group["name"], tie, " ".join(f"{cell}/{pin}" for cell, pin, _ in
                                                                            group["ties"][tie]))
                            for tie in TIES if group["ties"][tie])
            plan.write(f"  {{{group['name']} {{{cells}}} {{{ties}}}}}\n")
        plan.write("}\n")
        plan.write("set spare_fillers {\n")
        removed = set()
        for group in groups:
            names = [name for name in dict.fromkeys(group["fillers"]) if name not in removed]
            removed.update(names)
            plan.write("  " + " ".join(names) + "\n")
        plan.write("}\n")

    # Nearest leaf with room of each clock for every spare flip-flop, for the metal-only stage
    flop_leaves = []
    for group in groups:
        for cell in group["cells"]:
            if not cell[5].startswith("flop"):
                continue
            orient = "N" if cell[4] == "R0" else "FS"
            pin_x, pin_y = pin_offset(macros[flop], "CLK", orient, dbu)
            for clock in ("clk", "clk_axi"):
                best = None
                for leaf in leaves:
                    if leaf["clock"] != clock:
                        continue
                    stub = min(segment_distance(cell[2] + pin_x, cell[3] + pin_y, shape)
                               for shape in leaf["shapes"]) / dbu
                    if best is None or stub < best[0]:
                        best = (stub, leaf)
                if best:
                    flop_leaves.append((cell[0], clock, best[1]["name"], best[0], best[1]["stub"]))
    with open(arguments.plan, "a") as plan:
        plan.write("set spare_flop_leaves {\n")
        for name, clock, leaf, stub, limit in flop_leaves:
            plan.write(f"  {{{name} {clock} {leaf} {stub:.2f} {limit:.2f}}}\n")
        plan.write("}\n")

    # Record
    added = len(groups) * group_area
    reach_worst = 0.0
    nearest = numpy.full(len(registers), numpy.inf)
    for group in groups:
        nearest = numpy.minimum(nearest, numpy.hypot(register_x - group["centre"][0], register_y - group["centre"][1]))
    reach_worst = float(nearest.max()) / dbu
    with open(arguments.record, "w") as record:
        record.write(f"# Generated by flow/spare_sites.py from {arguments.def_file}\n")
        record.write(f"groups {len(groups)}, {group_area:.1f} um2 each, {added:.0f} um2 added, "
                     f"{100 * added / cell_area:.2f}% of {cell_area:.0f} um2 of cells\n")
        record.write(f"registers {len(registers)}, farthest from a group centre {reach_worst:.1f} um "
                     f"(limit {CENTRE_REACH_UM:.0f})\n")
        record.write(f"leaf stub: {ARRIVAL_BUDGET_PS} ps over the leaf buffer's delay per fF, less the CLK pin's "
                     f"{clock_pin_ff:.2f} fF, at {wire_ff_um:.3f} fF/um\n")
        record.write("group centre_x_um centre_y_um reason clk_leaf clk_stub_um clk_limit_um "
                     "clk_axi_leaf clk_axi_stub_um clk_axi_limit_um\n")
        for group in groups:
            cx, cy = group["centre"]
            fields = [group["name"], f"{cx / dbu:.1f}", f"{cy / dbu:.1f}", group["reason"].replace(" ", "_")]
            flop_cells = [cell for cell in group["cells"] if cell[5].startswith("flop")]
            for clock in ("clk", "clk_axi"):
                best = None
                for leaf in leaves:
                    if leaf["clock"] != clock:
                        continue
                    for cell in flop_cells:
                        orient = "N" if cell[4] == "R0" else "FS"
                        pin_x, pin_y = pin_offset(macros[flop], "CLK", orient, dbu)
                        stub = min(segment_distance(cell[2] + pin_x, cell[3] + pin_y, shape)
                                   for shape in leaf["shapes"]) / dbu
                        if best is None or stub < best[0]:
                            best = (stub, leaf)
                if best is None:
                    fields += ["none", "-", "-"]
                else:
                    fields += [best[1]["name"], f"{best[0]:.1f}", f"{best[1]['stub']:.1f}"]
            record.write(" ".join(fields) + "\n")
    log(f"{len(groups)} groups, {added:.0f} um2 ({100 * added / cell_area:.2f}%), farthest register "
        f"{reach_worst:.1f} um")


if __name__ == "__main__":
    main()

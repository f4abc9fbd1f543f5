#!/usr/bin/env python3
# Routable abstract from the stock one
"""Open each pin of a block abstract to the die edge and give it antenna figures.

usage: abstract_lef.py RAW.lef PORTS.json OUT.lef

RAW.lef is write_abstract_lef -bloat_occupied_layers output, PORTS.json the port description of flow/abstract.py.
"""
import json
import re
import sys

DBU = 1000


def fail(message):
    print(f"abstract_lef: FAIL: {message}")
    sys.exit(1)


def to_dbu(text):
    return round(float(text) * DBU)


def micron(value):
    return f"{value / DBU:g}"


# Parse the stock abstract
def parse(lines):
    macro = None
    size = None
    pins = {}
    obs = {}
    obs_span = None
    pin = None
    layer = None
    in_obs = False
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO":
            if macro is not None:
                fail("more than one MACRO in the abstract")
            macro = words[1]
        elif key == "SIZE":
            size = (to_dbu(words[1]), to_dbu(words[3]))
        elif key == "PIN" and not in_obs:
            pin = {"name": words[1], "line": number, "direction": None, "use": None, "shapes": [], "use_line": None}
            if pin["name"] in pins:
                fail(f"pin {pin['name']} is listed twice")
            pins[pin["name"]] = pin
        elif key == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif key == "USE" and pin is not None:
            pin["use"] = words[1]
            pin["use_line"] = number
        elif key.startswith("ANTENNA") and pin is not None:
            fail(f"pin {pin['name']} already has antenna figures")
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            if len(words) != 6 or words[5] != ";":
                fail(f"line {number + 1} is not a plain RECT: {line.strip()}")
            rect = tuple(to_dbu(word) for word in words[1:5])
            if in_obs:
                obs.setdefault(layer, []).append(rect)
            elif pin is not None:
                pin["shapes"].append((layer, rect))
            else:
                fail(f"line {number + 1} holds a RECT outside a pin or OBS")
        elif key in ("POLYGON", "VIA", "PATH"):
            fail(f"line {number + 1} holds a {key}, which this script does not handle")
        elif key == "END" and len(words) > 1 and pin is not None and words[1] == pin["name"]:
            pin = None
        elif key == "OBS":
            in_obs = True
            obs_span = [number, None]
        elif key == "END" and in_obs and len(words) == 1:
            in_obs = False
            obs_span[1] = number
    if macro is None or size is None:
        fail("no MACRO with a SIZE in the abstract")
    if obs_span is None or obs_span[1] is None:
        fail("no complete OBS section in the abstract")
    return macro, size, pins, obs, obs_span


# Opening around one pin shape, from the pin to the die edge
def opening(name, use, rect, space, size):
    x1, y1, x2, y2 = rect
    width, height = size
    if not (0 <= x1 < x2 <= width and 0 <= y1 < y2 <= height):
        fail(f"pin {name} lies outside the outline")
    box = [x1 - space, y1 - space, x2 + space, y2 + space]
    if use in ("POWER", "GROUND"):
        # A strap opens to both edges along its length
        if x2 - x1 >= y2 - y1:
            box[0], box[2] = 0, width
        else:
            box[1], box[3] = 0, height
    else:
        edges = []
        if y2 == height:
            edges.append("north")
            box[3] = height
        if y1 == 0:
            edges.append("south")
            box[1] = 0
        if x1 == 0:
            edges.append("west")
            box[0] = 0
        if x2 == width:
            edges.append("east")
            box[2] = width
        if not edges:
            fail(f"pin {name} does not touch the die edge")
    return (max(box[0], 0), max(box[1], 0), min(box[2], width), min(box[3], height))


# Parts of a rectangle that no hole covers, as rectangles
def subtract(rect, holes):
    x1, y1, x2, y2 = rect
    cuts = [h for h in holes if h[0] < x2 and h[2] > x1 and h[1] < y2 and h[3] > y1]
    if not cuts:
        return [rect]
    xs = sorted({x1, x2} | {min(max(h[0], x1), x2) for h in cuts} | {min(max(h[2], x1), x2) for h in cuts})
    slabs = []
    for left, right in zip(xs, xs[1:]):
        covered = sorted((max(h[1], y1), min(h[3], y2)) for h in cuts if h[0] <= left and h[2] >= right)
        free = []
        bottom = y1
        for low, high in covered:
            if low > bottom:
                free.append((bottom, low))
            bottom = max(bottom, high)
        if bottom < y2:
            free.append((bottom, y2))
        slabs.append((left, right, free))

    # Merge neighbouring slabs with the same free spans
    merged = []
    for left, right, free in slabs:
        if merged and merged[-1][1] == left and merged[-1][2] == free:
            merged[-1][1] = right
        else:
            merged.append([left, right, free])
    return [(left, low, right, high) for left, right, free in merged for low, high in free]


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main(argv):
    if len(argv) != 4:
        fail("usage: abstract_lef.py RAW.lef PORTS.json OUT.lef")
    raw_path, ports_path, out_path = argv[1:]
    with open(raw_path) as stream:
        lines = stream.read().splitlines()
    with open(ports_path) as stream:
        description = json.load(stream)
    ports = description["ports"]
    spacing = {layer: round(value * DBU) for layer, value in description["spacing"].items()}
    macro, size, pins, obs, obs_span = parse(lines)
    die = tuple(to_dbu(str(value)) for value in description["die"])
    if die != (0, 0, size[0], size[1]):
        fail(f"the die {description['die']} differs from the abstract's SIZE")
    print(f"abstract_lef: {macro}, {len(pins)} pins, OBS on {len(obs)} layers")

    # Match the pins with the ports
    missing = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports))
    if missing:
        fail(f"{len(missing)} ports have no pin in the abstract, the first {missing[0]}")
    if extra:
        fail(f"{len(extra)} pins are not ports of the layout, the first {extra[0]}")

    # Open every pin on its own layer
    holes = {}
    for name, pin in pins.items():
        if not pin["shapes"]:
            fail(f"pin {name} has no shape")
        if pin["use"] != ports[name]["use"]:
            fail(f"pin {name} has USE {pin['use']} where the layout has {ports[name]['use']}")
        for layer, rect in pin["shapes"]:
            if layer not in spacing:
                fail(f"pin {name} is on {layer}, which is no routing layer")
            holes.setdefault(layer, []).append(opening(name, pin["use"], rect, spacing[layer], size))
    for layer in holes:
        if layer not in obs:
            fail(f"pins lie on {layer}, which the abstract does not obstruct")

    # Cut the openings out of the obstructions
    new_obs = {}
    for layer, rects in obs.items():
        new_obs[layer] = [part for rect in rects for part in subtract(rect, holes.get(layer, []))]
        for part in new_obs[layer]:
            for hole in holes.get(layer, []):
                if overlap(part, hole):
                    fail(f"an obstruction on {layer} still overlaps an opening")
        area = sum((r[2] - r[0]) * (r[3] - r[1]) for r in new_obs[layer]) / DBU**2
        print(f"abstract_lef: {layer}: {len(holes.get(layer, []))} openings, {len(new_obs[layer])} rectangles, "
              f"{area:.1f} um2 obstructed")

    # Antenna figures of each signal pin on its own layer
    additions = {}
    counts = {"gate": 0, "diff": 0}
    unused = []
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        port = ports[name]
        layer = pin["shapes"][0][0]

        # An input that reaches nothing inside has no gate to count
        if not port["terms"]:
            if pin["direction"] != "INPUT":
                fail(f"{pin['direction'].lower()} {name} reaches no pin inside the block")
            unused.append(name)
            continue
        # Sum the cells' and SRAMs' own figures over the pins that the net reaches
        gate = round(sum(term["gate"] for term in port["terms"]), 6)
        diff = round(sum(term["diff"] for term in port["terms"]), 6)
        text = []
        if diff > 0:
            text.append(f"    ANTENNADIFFAREA {diff:g} LAYER {layer} ;")
            counts["diff"] += 1
        if gate > 0:
            text.append("    ANTENNAMODEL OXIDE1 ;")
            text.append(f"      ANTENNAGATEAREA {gate:g} LAYER {layer} ;")
            counts["gate"] += 1
        if pin["direction"] == "INPUT" and gate <= 0:
            fail(f"input {name} reaches no gate with an antenna figure")
        if pin["direction"] == "OUTPUT" and diff <= 0:
            fail(f"output {name} reaches no driver with an antenna figure")
        additions[pin["use_line"]] = text
    print(f"abstract_lef: antenna figures: gate area on {counts['gate']} pins, diffusion area on {counts['diff']}")
    if unused:
        print(f"abstract_lef: {len(unused)} inputs reach no pin inside and have no figure: {' '.join(unused)}")

    # Write the abstract
    out = []
    for number, line in enumerate(lines):
        if number == obs_span[0]:
            out.append(line)
            for layer, rects in new_obs.items():
                out.append(f"    LAYER {layer} ;")
                for rect in rects:
                    out.append("     RECT  " + " ".join(micron(value) for value in rect) + " ;")
            continue
        if obs_span[0] < number < obs_span[1]:
            continue
        out.append(line)
        out.extend(additions.get(number, []))
    with open(out_path, "w") as stream:
        stream.write("\n".join(out) + "\n")
    print(f"abstract_lef: wrote {out_path}")


if __name__ == "__main__":
    main(sys.argv)

# Abstract against the layout
"""Check that every opening of an abstract holds nothing of the layout but its own pin's metal.

usage: abstract_check.py LAYOUT.gds ABSTRACT.lef

Run with a Python that has the klayout module ($PYTHON_EXE). An opening is the part of the outline that the
abstract does not obstruct, on a layer that it obstructs. Metal there must belong to a pin of that layer, that is
touch one of its shapes, or the level above could route into it. Exit status 1 on any such metal.
"""
import sys

import klayout.db as db

# GDS layers of the routing metals, drawing and fill
LAYERS = {
    "Metal1": (8, 0), "Metal2": (10, 0), "Metal3": (30, 0), "Metal4": (50, 0), "Metal5": (67, 0),
    "TopMetal1": (126, 0), "TopMetal2": (134, 0),
}
FILL = 22


def fail(message):
    print(f"abstract_check: FAIL: {message}")
    sys.exit(1)


# Read the pins and obstructions of the abstract
def read_abstract(path):
    obstructions = {}
    pins = {}
    size = None
    layer = None
    in_obs = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = db.Box(0, 0, round(float(words[1]) * 1000), round(float(words[3]) * 1000))
            elif words[0] == "OBS":
                in_obs = True
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if len(words) != 6:
                    fail(f"{path}:{number} is not a plain RECT")
                box = db.Box(*[round(float(value) * 1000) for value in words[1:5]])
                (obstructions if in_obs else pins).setdefault(layer, db.Region()).insert(box)
            elif words[0] in ("POLYGON", "PATH"):
                fail(f"{path}:{number} holds a {words[0]}, which this check does not read")
    if size is None:
        fail(f"{path} has no SIZE")
    return size, obstructions, pins


def main(argv):
    if len(argv) != 3:
        fail("usage: abstract_check.py LAYOUT.gds ABSTRACT.lef")
    size, obstructions, pins = read_abstract(argv[2])
    if not obstructions:
        fail("the abstract has no obstruction")
    layout = db.Layout()
    layout.read(argv[1])
    top = layout.top_cell()
    if top.bbox() != size:
        fail(f"the layout's extent {top.bbox()} differs from the abstract's size {size}")
    print(f"abstract_check: {top.name} against {argv[2]}")

    # Every metal that the layout uses must be obstructed
    for name, (layer, datatype) in LAYERS.items():
        index = layout.find_layer(layer, datatype)
        if index is not None and not top.begin_shapes_rec(index).at_end() and name not in obstructions:
            fail(f"the layout has {name}, which the abstract does not obstruct")

    # Look at the layout's metal inside each layer's openings
    outline = db.Region(size)
    foreign_total = 0
    for name, obstructed in obstructions.items():
        if name not in LAYERS:
            fail(f"the abstract obstructs {name}, which this check does not know")
        openings = outline - obstructed
        pin_shapes = pins.get(name, db.Region())
        metal = db.Region()
        for datatype in (LAYERS[name][1], FILL):
            index = layout.find_layer(LAYERS[name][0], datatype)
            if index is not None and not openings.is_empty():
                metal += db.Region(db.RecursiveShapeIterator(layout, top, index, openings, True))
        inside = (metal & openings).merged()
        foreign = inside.not_interacting(pin_shapes)
        foreign_total += foreign.count()
        print(f"abstract_check: {name}: {openings.count()} openings, {inside.count()} shapes inside, "
              f"{foreign.count()} not on a pin")
        for polygon in list(foreign.each())[:5]:
            print(f"abstract_check:   foreign metal at {polygon.bbox()}")
    if foreign_total:
        fail(f"{foreign_total} shapes of the layout lie in the abstract's openings off its pins")
    print("abstract_check: PASS")


if __name__ == "__main__":
    main(sys.argv)

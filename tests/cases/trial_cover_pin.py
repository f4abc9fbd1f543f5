#!/usr/bin/env python3
# Copy of an abstract with one pin covered by an obstruction
import re
import sys

source, pin, target = sys.argv[1:4]
reach = float(sys.argv[4]) if len(sys.argv) > 4 else 0.0
text = open(source).read()

# Take the pin's first shape and the die size
body = re.search(rf"^  PIN {re.escape(pin)}\n(.*?)^  END {re.escape(pin)}\n", text, re.M | re.S)
size = re.search(r"^  SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
if not body or not size:
    sys.exit(f"cover_pin: no pin {pin} or no SIZE in {source}")
shape = re.search(r"LAYER (\S+) ;\s+RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", body.group(1))
if not shape or text.count("\n  OBS\n") != 1:
    sys.exit(f"cover_pin: cannot find the shape of {pin} and one OBS section in {source}")

# Lay an obstruction over it, run out past the die edge by the reach
layer = shape.group(1)
xlo, ylo, xhi, yhi = (float(value) for value in shape.groups()[1:])
width, height = (float(value) for value in size.groups())
if xlo == 0:
    xlo -= reach
elif xhi == width:
    xhi += reach
elif ylo == 0:
    ylo -= reach
elif yhi == height:
    yhi += reach
corners = " ".join(f"{value:g}" for value in (xlo, ylo, xhi, yhi))
cover = f"  OBS\n    LAYER {layer} ;\n      RECT {corners} ;\n"
open(target, "w").write(text.replace("\n  OBS\n", "\n" + cover, 1))
print(f"cover_pin: {pin} covered on {layer} at {corners} in {target}")

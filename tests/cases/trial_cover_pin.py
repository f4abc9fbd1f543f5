#!/usr/bin/env python3
# Copy of an abstract with one pin covered by an obstruction
import re
import sys

source, pin, target = sys.argv[1:4]
text = open(source).read()

# Take the pin's first shape
body = re.search(rf"^  PIN {re.escape(pin)}\n(.*?)^  END {re.escape(pin)}\n", text, re.M | re.S)
if not body:
    sys.exit(f"cover_pin: no pin {pin} in {source}")
shape = re.search(r"LAYER (\S+) ;\s+RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", body.group(1))
if not shape or text.count("\n  OBS\n") != 1:
    sys.exit(f"cover_pin: cannot find the shape of {pin} and one OBS section in {source}")

# Lay an obstruction of the same size over it
layer, *corners = shape.groups()
cover = f"  OBS\n    LAYER {layer} ;\n      RECT {' '.join(corners)} ;\n"
open(target, "w").write(text.replace("\n  OBS\n", "\n" + cover, 1))
print(f"cover_pin: {pin} covered on {layer} at {' '.join(corners)} in {target}")

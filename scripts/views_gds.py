# Top cell and extent of a hand-off GDS
import sys

import pya

layout = pya.Layout()
try:
    layout.read(path)
except Exception as error:
    print(f"readback: FAIL cannot read {path}: {error}")
    sys.exit(1)

tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != cell:
    print(f"readback: FAIL {path} has top cells {[top.name for top in tops]}, where {cell} alone was expected")
    sys.exit(1)

box = tops[0].dbbox()
print(f"readback: layout top cell {cell}, extent {box.width():.2f} x {box.height():.2f} um "
      f"from ({box.left:.2f}, {box.bottom:.2f})")

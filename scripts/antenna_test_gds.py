# Two small layouts for the test of the antenna check on the GDS (make antenna-gds-test)
# bad.gds: an sg13g2_inv_1 whose input A has a 300 um Metal1 wire, 0.27 um wide, about 81 um2 over 0.2418 um2 of
# gate, so its ratio lies far above the limit of 200. good.gds: the same with an sg13g2_antennanp joined to the wire
# on Metal1. The kit's cell library is read at run time; the output goes to the folder given as -rd out_dir.
# Run: klayout -b -r scripts/antenna_test_gds.py -rd cell_gds=<sg13g2_stdcell.gds> -rd out_dir=<folder>
import os
import pya

METAL1 = (8, 0)


def build(with_diode, path):
    layout = pya.Layout()
    layout.read(cell_gds)
    layout.dbu = 0.001
    top = layout.create_cell("antenna_test")
    inverter = layout.cell("sg13g2_inv_1")
    diode = layout.cell("sg13g2_antennanp")
    if inverter is None or diode is None:
        raise RuntimeError("sg13g2_inv_1 or sg13g2_antennanp is missing from " + cell_gds)
    top.insert(pya.CellInstArray(inverter.cell_index(), pya.Trans(0, 0)))
    metal1 = layout.layer(*METAL1)
    # From the inverter's A pin (0.31 to 0.625, 1.52 to 1.85) out to the left, clear of its supply straps
    top.shapes(metal1).insert(pya.DBox(-300.0, 1.55, 0.5, 1.82))
    if with_diode:
        # The diode's A pin (0.38 to 0.63, 1.13 to 2.68) lies on the wire 10 um from its end
        top.insert(pya.CellInstArray(diode.cell_index(), pya.Trans(pya.Point(-290000, 0))))
    layout.write(path)
    print("antenna test layout:", path)


os.makedirs(out_dir, exist_ok=True)
build(False, os.path.join(out_dir, "bad.gds"))
build(True, os.path.join(out_dir, "good.gds"))

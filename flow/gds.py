# GDS of the routed block, run as: klayout -zz -r flow/gds.py -rd def_file=... (see flow.mk)
import re
import sys

import pya

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.map_file = map_file
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

# Read the routed DEF, with cells as LEF abstracts
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)

# Empty the abstracts so that the kit's GDS fills them
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files.split():
    layout.read(path)

# Keep the design's own tree only
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top_name).copy_tree(top)

# Fail on a cell that no GDS filled, except the SRAMs' empty placeholders
errors = 0
placeholder = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_")
for cell in result.each_cell():
    if cell.is_empty() and not placeholder.match(cell.name):
        print(f"gds: ERROR cell {cell.name} has no layout")
        errors += 1
result.write(out_file)
print(f"gds: wrote {out_file}, {errors} errors")
sys.exit(1 if errors else 0)

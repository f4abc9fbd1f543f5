include = "signoff/rxba_eco.limits.toml"
design = "design_eco.json"

# clk_axi is clk divided by 2 outside the block, and in the test modes both pins carry one test clock
related_clocks = [["clk", "clk_axi"]]

# The base revision's netlist and the ECO's layout
# Build folders: flow and eco for release 1.1's flow, flow2 and eco2 for flow revision 2 (-D flow=flow2 -D eco=eco2)
[vars]
flow = "flow"
eco = "eco"

[files]
synth = "build/$flow/synth.v"
odb = "build/$eco/final.odb"
gds = "build/$eco/final.gds"

# What the ECO keeps from the base revision's final database
# The specification freezes the RTL, floorplan, pins, macros and clock tree, and lets the ECO resize, buffer and move
# other cells. logic allows only sizes, buffers, inverter pairs, clones and like-pin swaps. ports, pins, pin_order and
# outline hold the floorplan and pin map. clock_tree holds the tree's cells, places and sinks.
[frozen]
start = "build/$eco/base.odb"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the 143 MHz revision is a timing ECO on the signed-off base: RTL, floorplan, pins, macros and clock tree stay as built"

# Functional mode at the ECO revision's period
[[mode]]
name = "func"
sdc = ["constraints/rxba_func.sdc"]
vars = { CLK_PERIOD = "6.993" }

[[mode]]
name = "capture"
sdc = ["constraints/rxba_capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxba_shift.sdc"]

# Scan data in functional mode, where the chains' ends are also functional outputs
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Test modes: 16 ns outside the block on every port, 40% of the 25 MHz test period
[[timing.port]]
name = "*"
modes = ["capture", "shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Port drivers and loads in every mode
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Scan chains are stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow threads scan_in through every flip-flop to scan_out after global placement; the RTL ties scan_out low"


# Resets in functional mode, each through its two-flop synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, released through rxba_reset_sync on their own clocks"

# Resets in the test modes
[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["capture", "shift"]
reason = "test_mode bypasses the synchronizers so that the tester drives every reset directly, and it holds both pins inactive while it clocks"

# AXI4-Lite fields that the register file does not decode
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_arprot", "s_axi_awprot"]
reason = "registers are 32-bit words, so address bits 1 and 0 are not decoded, and the protection type does not change any access"

# Response bits that are always 0
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only, so bit 0 of each response is always 0"

# ECO targets of the specification: at most 5% of the base's 43,355 standard cells touched, at most 3% of their
# 718,671.1 um2 added
[[goal]]
figure = "eco_cells_touched_pct"
value = "100.0 * (cells_added + cells_removed + cells_resized + cells_moved) / 43355"
max = 5

[[goal]]
figure = "eco_area_added_pct"
value = "100.0 * (cell_area_um2 - 718671.1) / 718671.1"
max = 3

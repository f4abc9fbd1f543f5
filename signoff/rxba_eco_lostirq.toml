include = "signoff/rxba_eco_lostirq.limits.toml"
design = "design_eco_lostirq.json"

# clk_axi is clk divided by 2 outside the block, and in the test modes both pins carry one test clock
related_clocks = [["clk", "clk_axi"]]

# The patched RTL's synthesis and the functional ECO's layout on the 143 MHz revision
[files]
synth = "build/lostirq/synth/synth.v"
odb = "build/lostirq/rxba_eco/final.odb"
gds = "build/lostirq/rxba_eco/final.gds"

# What the functional ECO keeps from the base's final database
# The ECO adds the lost-event interrupt's cells in free sites and moves, resizes or removes no cell of the base.
[frozen]
start = "build/lostirq/rxba_eco/start.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "release 2.1 is a functional ECO on the base's signed-off database: ports, pin shapes and order, outline and the placement of every cell stay"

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

# Functional ECO targets: at most 1% of the base's 43,432 standard cells touched, at most 0.5% of their
# 721,205.9 um2 added
[[goal]]
figure = "eco_cells_touched_pct"
value = "100.0 * (cells_added + cells_removed + cells_resized + cells_moved) / 43432"
max = 1

[[goal]]
figure = "eco_area_added_pct"
value = "100.0 * (cell_area_um2 - 721205.9) / 721205.9"
max = 0.5

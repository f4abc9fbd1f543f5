include = "signoff/rxba_spares.limits.toml"
design = "design.json"

# clk_axi is clk divided by 2 outside the block, and in the test modes both pins carry one test clock
related_clocks = [["clk", "clk_axi"]]

# The synthesis of rtl/ and the 138 MHz revision's layout with spare groups
[files]
synth = "build/flow2/synth.v"
odb = "build/spares/rxba/final.odb"
gds = "build/spares/rxba/final.gds"

# What the spare stage keeps from the revision's final database
# The groups go into free sites, and only their tie nets are routed.
[frozen]
start = "build/spares/rxba/start.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the base layers with spare cells are the revision's signed-off database with spare groups in free sites: ports, pin shapes and order, outline and the placement of every cell stay"

# Functional mode at the base revision's period
[[mode]]
name = "func"
sdc = ["constraints/rxba_func.sdc"]
vars = { CLK_PERIOD = "7.246" }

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

# Spare groups: 0.8% to 2.5% of the revision's 718,671.1 um2 of standard cells added, and no cell of the
# revision moved, resized or removed
[[goal]]
figure = "spare_area_added_pct"
value = "100.0 * (cell_area_um2 - 718671.1392) / 718671.1392"
min = 0.8
max = 2.5

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# Setup at the revision's recorded figure (+0.095397 ns) less 1 ps
[[goal]]
figure = "setup_slack_ns"
min = 0.0943

# Gargzdai-RXBA sign-off limits of release 2.1 at 138 MHz (the base with the lost-event interrupt by functional ECO), from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 31000                  # planned size of the requirements: about 31,000 cells

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# Core clock, functional mode (138 MHz base revision)
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.246
uncertainty_ns = [0.05, 0.2]

# AXI4-Lite clock, core clock divided by 2
[[timing.clock]]
name = "clk_axi"
modes = ["func"]
period_ns = 14.492
uncertainty_ns = [0.05, 0.2]

# Scan capture and shift at 25 MHz
[[timing.clock]]
name = "*"
modes = ["capture", "shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# PHY link, west edge: 3.2 ns at 143 MHz
[[timing.port]]
name = "phy_*"
modes = ["func"]
input_pct = [0.0, 45.76]

# MPDU link, east edge: 2.8 ns at 143 MHz
[[timing.port]]
name = "mpdu_*"
modes = ["func"]
output_pct = [0.0, 40.04]

# Bitmap link, east edge: 3.5 ns at 143 MHz
[[timing.port]]
name = "bmp_*"
modes = ["func"]
output_pct = [0.0, 50.05]

# AXI4-Lite, north edge: 6.3 ns of the half-rate clock at 143 MHz
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_pct = [0.0, 45.04]
output_pct = [0.0, 45.04]

# Interrupt, north edge, on the AXI clock
[[timing.port]]
name = "irq"
modes = ["func"]
output_pct = [0.0, 45.04]

# Sustained rate: one PHY word per cycle
[[goal]]
figure = "bench_words_per_cycle"
min = 1.0

# PHY word to MPDU word
[[goal]]
figure = "bench_mpdu_latency_cycles"
max = 6

# End of PPDU to first bitmap word
[[goal]]
figure = "bench_bitmap_latency_cycles"
max = 9

# Update rate: back-to-back MPDUs of one agreement
[[goal]]
figure = "bench_cycles_per_update"
max = 4

# Outline fixed at RTL freeze: die 2,551.68 by 1,277.64 um at 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 3260130

# Area and power recovery for release 2.0: release 1.1 measured 789,669 um2 of standard cells and 37.04 mW
[[goal]]
figure = "cell_area_um2"
max = 735000

[[goal]]
figure = "power_mw"
max = 34.8

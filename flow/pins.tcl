# Pin sides

set middle [format %.2f [expr {$core_x + $passage_x}]]

# PHY link, west edge
set_io_pin_constraint -region left:[format %.2f [expr {0.15 * $die_height}]]-[format %.2f [expr {0.85 * $die_height}]] \
  -pin_names [get_ports {phy_*}]

# MPDU link, east edge, north half
set_io_pin_constraint -region right:[format %.2f [expr {0.60 * $die_height}]]-[format %.2f [expr {0.95 * $die_height}]] \
  -pin_names [get_ports {mpdu_*}]

# Bitmap link, east edge, middle
set_io_pin_constraint -region right:[format %.2f [expr {0.20 * $die_height}]]-[format %.2f [expr {0.55 * $die_height}]] \
  -pin_names [get_ports {bmp_*}]

# Clocks, resets and test controls, north edge, over the central passage
set_io_pin_constraint -region top:[format %.2f [expr {$middle - 40}]]-[format %.2f [expr {$middle + 40}]] \
  -pin_names [get_ports {clk clk_axi rst_n axi_rst_n test_mode scan_en}]

# AXI4-Lite and interrupt, north edge, west of the passage
set_io_pin_constraint -region top:[format %.2f [expr {$core_x + 440}]]-[format %.2f [expr {$middle - 60}]] \
  -pin_names [get_ports {s_axi_* irq}]

# Scan data, south edge, west zone in and east zone out
set_io_pin_constraint -region bottom:[format %.2f [expr {$core_x + 20}]]-[format %.2f [expr {$core_x + $west_zone - 20}]] \
  -pin_names [get_ports {scan_in[*]}]
set_io_pin_constraint -region bottom:[format %.2f [expr {$core_x + $east_zone_x + 20}]]-[format %.2f [expr {$die_width - 30}]] \
  -pin_names [get_ports {scan_out[*]}]

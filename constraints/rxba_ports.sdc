# Clock margins and port constraints common to every mode

# Clock uncertainty
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Electrical limits
set_max_fanout 8 [current_design]

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port groups
set phy_inputs [get_ports {phy_valid phy_data[*] phy_ppdu_start phy_ppdu_end phy_user[*]}]
set mpdu_outputs [get_ports {mpdu_valid mpdu_data[*] mpdu_be[*] mpdu_first mpdu_last mpdu_fcs_ok mpdu_user[*]}]
set bmp_outputs [get_ports {bmp_valid bmp_data[*] bmp_first bmp_last bmp_agreement[*] bmp_ssn[*]}]
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_awprot[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
  s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_arprot[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid
  s_axi_rdata[*] s_axi_rresp[*] irq}]
set resets [get_ports {rst_n axi_rst_n}]

# Budgets count from the mean clock arrival at the registers, as shares of the mode's clk_period and axi_period
source /opt/signoff/sdc.tcl
set on_clk [at_mean_arrival clk]
set on_axi [at_mean_arrival clk_axi]

# PHY link, west edge
set_input_delay {*}$on_clk -max [expr {0.4576 * $clk_period}] $phy_inputs
set_input_delay {*}$on_clk -min 0.0 $phy_inputs

# MPDU link, east edge
set_output_delay {*}$on_clk -max [expr {0.4004 * $clk_period}] $mpdu_outputs
set_output_delay {*}$on_clk -min 0.0 $mpdu_outputs

# Bitmap link, east edge
set_output_delay {*}$on_clk -max [expr {0.5005 * $clk_period}] $bmp_outputs
set_output_delay {*}$on_clk -min 0.0 $bmp_outputs

# AXI4-Lite and interrupt, north edge
set_input_delay {*}$on_axi -max [expr {0.4504 * $axi_period}] $axi_inputs
set_input_delay {*}$on_axi -min 0.0 $axi_inputs
set_output_delay {*}$on_axi -max [expr {0.4504 * $axi_period}] $axi_outputs
set_output_delay {*}$on_axi -min 0.0 $axi_outputs

# Scan data, south edge
set_input_delay {*}$on_clk -max [expr {0.5 * $clk_period}] [get_ports {scan_in[*]}]
set_input_delay {*}$on_clk -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$on_clk -max [expr {0.5 * $clk_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$on_clk -min 0.0 [get_ports {scan_out[*]}]

# Asynchronous resets, each on its own domain's clock
# A reset pin has no budget outside the block, so its delay counts from the clock edge at the pin and not from the
# mean register latency. Counted from the latency, the bound below left the pin 0.4 ns to reach its synchronizer.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock clk_axi 0.0 [get_ports axi_rst_n]

# Bound the resets as asynchronous inputs
# rst_n and axi_rst_n change at any time against both clocks. Each reaches only its two-flop synchronizer in
# functional mode, and every register through the bypass in test mode, so the path is bounded to half a clk period.
set_max_delay [expr {0.5 * $clk_period}] -ignore_clock_latency -from $resets

# Drop the hold check on the asynchronous resets
# Their timing against the clock is set by the synchronizer, so a hold check from the pin has no meaning.
set_false_path -hold -from $resets

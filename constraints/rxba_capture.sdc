# Scan capture mode constraints

# Test clock on both clock pins, 25 MHz
set clk_period 40.0
set axi_period 40.0
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name clk_axi -period $axi_period [get_ports clk_axi]

# Reset bypass on
# Scan controls every reset while the chains capture.
set_case_analysis 1 [get_ports test_mode]

# Scan multiplexers on their functional inputs
# Capture clocks the functional next state into every register.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] rxba_ports.sdc]

# Scan shift mode constraints

# Test clock on both clock pins, 25 MHz
set clk_period 40.0
set axi_period 40.0
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name clk_axi -period $axi_period [get_ports clk_axi]

# Reset bypass on and scan multiplexers on the chain inputs
# Shift moves the chains, with every clock gate held open by its test enable.
set_case_analysis 1 [get_ports {test_mode scan_en}]

source [file join [file dirname [info script]] rxba_ports.sdc]

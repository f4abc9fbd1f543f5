# Functional mode constraints

# Core clock period: 7.246 ns for the base revision, 6.993 ns for the ECO revision
if {![info exists ::CLK_PERIOD]} {
  set ::CLK_PERIOD [expr {[info exists ::env(CLK_PERIOD)] ? $::env(CLK_PERIOD) : 7.246}]
}
set clk_period $::CLK_PERIOD
set axi_period [expr {2 * $clk_period}]

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]

# AXI clock, delivered on its own port as clk divided by 2, rising with every other rising edge of clk
create_generated_clock -name clk_axi -source [get_ports clk] -divide_by 2 [get_ports clk_axi]

# Test controls held inactive
# Functional operation, with scan multiplexers and the reset bypass off.
set_case_analysis 0 [get_ports {test_mode scan_en}]

source [file join [file dirname [info script]] rxba_ports.sdc]

source flow/setup.tcl
source flow/routing.tcl
source flow/parasitics.tcl
source flow/clock_lib.tcl
source flow/clock_tree_lib.tcl
load_design $::env(D_STAGE)
set_routing
if {$::env(D_MODE) eq "est"} {
  estimate_parasitics -placement
} else {
  set_cut_resistances
  read_extracted $::env(D_STAGE)
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set regs [clock_registers [[$block findBTerm clk] getNet]]
set axi [clock_registers [[$block findBTerm clk_axi] getNet]]
puts [format "D: %s %s slow: clk %.3f clk_axi %.3f offset(clk-axi) %.3f" $::env(D_STAGE) $::env(D_MODE) [mean_arrival $regs] [mean_arrival $axi] [expr {[mean_arrival $regs]-[mean_arrival $axi]}]]

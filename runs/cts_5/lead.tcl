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
set mean [mean_arrival $regs]
puts [format "D: register mean %.3f" $mean]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm A_CLK]
  set chain {}
  set it $iterm
  while 1 {
    set net [$it getNet]
    set drv [$net getFirstOutput]
    if {$drv eq "NULL"} break
    set d [$drv getInst]
    set pin [get_pins [$d getName]/[[$drv getMTerm] getName]]
    set loc [$d getLocation]
    set xy [format "(%.0f,%.0f)" [ord::dbu_to_microns [lindex $loc 0]] [ord::dbu_to_microns [lindex $loc 1]]]
    # wire length proxy: hpwl of net
    set box [$net getTermBBox]
    lappend chain [format "%s %s %s out %.3f" [$d getName] [[$d getMaster] getName] $xy [get_property $pin arrival_max_rise]]
    set in [$d findITerm A]
    if {$in eq "NULL"} break
    set it $in
    if {[llength $chain] > 4} break
  }
  puts [format "D: %s A_CLK %.3f lead %.3f" [$inst getName] [get_property [get_pins [$inst getName]/A_CLK] arrival_max_rise] [expr {$mean - [get_property [get_pins [$inst getName]/A_CLK] arrival_max_rise]}]]
  foreach c $chain { puts "D:    $c" }
}

source flow/setup.tcl
source flow/routing.tcl
source flow/parasitics.tcl
source flow/clock_lib.tcl
source flow/clock_tree_lib.tcl
load_design cts
set_routing
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set p [get_pins u_scoreboard.u_bitmap_way0_word0.u_macro/A_CLK]
set drv [$block findInst clk_sram_channel_a]
set loc [$block findInst clk_sram_u_scoreboard_u_bitmap_way0_word0_u_macro]
puts [format "D: start %.3f  (driver %s, local %s)" [get_property $p arrival_max_rise] [[$drv getMaster] getName] [[$loc getMaster] getName]]
$drv swapMaster [$db findMaster sg13g2_buf_16]
puts [format "D: driver buf_16, no re-estimate %.3f" [get_property $p arrival_max_rise]]
estimate_parasitics -placement
puts [format "D: driver buf_16, re-estimated %.3f" [get_property $p arrival_max_rise]]
$loc swapMaster [$db findMaster sg13g2_buf_8]
puts [format "D: local buf_8, no re-estimate %.3f" [get_property $p arrival_max_rise]]
estimate_parasitics -placement
puts [format "D: local buf_8, re-estimated %.3f" [get_property $p arrival_max_rise]]

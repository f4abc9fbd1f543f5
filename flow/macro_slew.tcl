# SRAM input slew after the diode stage
# A diode and its wire load each SRAM input a little more, which took two address nets that run from one channel to
# the macro pair across the next past the SRAMs' slew limit (0.599 ns against 0.595 at the slow corner). On the
# diode stage's own extraction, read in a new session, each net with an SRAM input over 0.55 ns gets a buffer beside
# its pins (flow/trim.tcl), as in the repair rounds, and its pins a diode on the new net. Only the new cells are
# legalized, and only the nets whose pins changed are routed again.
source flow/setup.tcl
source flow/clock_lib.tcl
source flow/routing.tcl
source flow/parasitics.tcl
source flow/edit_lib.tcl
source flow/trim.tcl
source flow/diode_lib.tcl
source flow/diode_eco_lib.tcl

set input $::env(SLEW_IN)
set output $::env(SLEW_OUT)
load_design $input
set_routing
set_cut_resistances
set block [ord::get_db_block]
read_extracted $input
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
snapshot_design $block

remove_fillers
set_routing_adjustments
global_route -start_incremental

step "SRAM input slew"
step "[buffer_macro_inputs $block 0.55 sg13g2_buf_8] SRAM input nets buffered"
step "[add_missing_macro_diodes $block] macro diodes added"
legalize_changed $block
check_placement -verbose

step "[drop_touched_wires $block] nets to route again"
global_route -end_incremental -congestion_report_file $flow_dir/reports/${output}_congestion.rpt
detailed_route -output_drc $flow_dir/reports/${output}_drc.rpt -droute_end_iter 24 -verbose 1

step "antennas"
repair_antennas_routed $output

step "fill"
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
if {[catch {check_macro_diodes $block} message]} { step $message }
write_db $flow_dir/$output.odb

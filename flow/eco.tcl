# Timing ECO round of the repaired, routed rxba block
# Data paths only: the clock tree is left as built and trimmed. The round reads its input's extraction in a new
# session, strengthens the slow drivers and upsizes the weakest buffers on the worst setup paths, repairs slew, setup
# and hold, legalizes only the new and resized cells, and routes the touched nets again.
source flow/setup.tcl
source flow/routing.tcl
source flow/parasitics.tcl
source flow/edit_lib.tcl

set input $::env(ECO_IN)
set output $::env(ECO_OUT)
load_design $input
set_routing
set_cut_resistances
set block [ord::get_db_block]
read_extracted $input
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
snapshot_design $block

remove_fillers
set_routing_adjustments
global_route -start_incremental

step "repair"
step "[strengthen_slow_drivers $output 0.05 0.5 100] slow drivers strengthened on the worst setup paths"
step "[upsize_path_buffers 0.05 50] buffers upsized on the worst setup paths"
report_worst_slack -max
set_max_transition 1.5 [current_design]
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.08 -repair_tns 100
repair_timing -hold -hold_margin 0.04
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
write_db $flow_dir/$output.odb

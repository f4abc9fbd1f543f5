# Routing of the rxba block
source flow/setup.tcl

load_design cts
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing

step "fill"
# Fill before detailed routing, without decap cells, which break the Metal1 spacing rules
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

step "global route"
# Derate every signal layer, which keeps the detailed router's work short on this kit
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.3
global_route -congestion_iterations 50 -congestion_report_file $flow_dir/reports/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

step "antennas"
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
detailed_placement
check_placement -verbose
global_connect

step "detailed route"
detailed_route -output_drc $flow_dir/reports/route_drc.rpt -droute_end_iter 64 \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
check_antennas
write_db $flow_dir/route.odb

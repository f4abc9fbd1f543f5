# Routing of the rxba block
source flow/setup.tcl
source flow/routing.tcl
source flow/parasitics.tcl

load_design cts
set_routing

# Read the constraints on the built tree, with parasitics in place so that the port budgets take the right register
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

step "global route"
set_routing_adjustments
# Go on past overflow, so that a layout with its misses listed exists. The congestion report names every overflow.
global_route -congestion_iterations 30 -congestion_report_file $flow_dir/reports/congestion.rpt -allow_congestion \
  -verbose
write_db $flow_dir/global_route.odb

step "repair on global routes"
# Time the global routes as the extraction will time the wires: the LEF's cut resistances and each corner's
# capacitance. With the platform's 2-ohm vias and nominal capacitance, the global routes of f7fad81 read -1.08 ns
# and its extracted wires -2.33 ns, so detailed routing started far from timing. Repair first on the estimate,
# then legalize and route the changed nets again, as the platform's own global-route stage does.
set_corner_layer_rc
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
set_max_transition 1.5 [current_design]
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/reports/congestion_repair.rpt
repair_timing -setup -setup_margin 0.08 -repair_tns 100
repair_timing -hold -hold_margin 0.04
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/reports/congestion_repair.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_db $flow_dir/global_route_repaired.odb

step "fill"
# Fill before detailed routing, without decap cells, which break the Metal1 spacing rules
filler_placement $fill_cells
global_connect

step "detailed route"
detailed_route -output_drc $flow_dir/reports/route_drc.rpt -droute_end_iter 24 -verbose 1
write_db $flow_dir/route_raw.odb

step "antenna check"
# Repair antennas on the detailed routes, then route the changed nets again. A repair on the global routes reroutes
# its nets with every congestion iteration above, which took more than 30 minutes for under 500 nets.
set violations [check_antennas]
step "$violations antenna violations after detailed routing"
if {$violations > 0} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
  detailed_placement
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $flow_dir/reports/route_drc.rpt -droute_end_iter 24 -verbose 1
  check_antennas
}
write_db $flow_dir/route.odb

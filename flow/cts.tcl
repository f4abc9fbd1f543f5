# Clock tree of the rxba block
source flow/setup.tcl

load_design place
read_constraints
set_routing
estimate_parasitics -placement

step "clock tree"
# The kit's fanout limit of 8 binds clock nets too, so sink clusters hold at most 8 registers.
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -repair_clock_nets -dont_use_dummy_load
report_clock_skew

step "constraints against the built tree"
# Port budgets count from the tree's mean register latency, so the constraints are read again now.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

step "electrical repair"
# Repair signal slew to 1.5 ns as at placement, and the SRAM address pins to their own Liberty limit.
set_max_transition 1.5 [current_design]
repair_design -max_wire_length 800 -slew_margin 10 -cap_margin 10

step "timing repair"
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
write_db $flow_dir/cts.odb

# Placement of the rxba block
source flow/setup.tcl

load_design floorplan
read_constraints
set_routing
source flow/outline.tcl

step "channel fences"
source flow/fences.tcl

step "global placement without pins"
# Timing-driven placement stays off, since it fails on the scan-replaced netlist.
# A local density of 70% lets the cache, shifter and stream stay in the east zone. At 60% they spilled into the west
# zone and the channels, and their paths crossed the die twice.
global_placement -skip_io -density 0.70 -pad_left 1 -pad_right 1

step "scan chains"
source flow/scan.tcl

step "pins"
source flow/pins.tcl
place_pins -hor_layers Metal3 -ver_layers Metal2

step "global placement"
global_placement -density 0.70 -pad_left 1 -pad_right 1
write_db $flow_dir/global_place.odb

# Drop the fences once the cells are placed, so that repair buffers may go wherever their nets run
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

# Share the tie cells between nearby loads
# The floorplan gives every load its own tie, so the loads are placed first and then gathered by location.
if {[info exists ::env(FLOW_REV)] && $::env(FLOW_REV) == 2} {
  step "tie sharing"
  source flow/ties.tcl
}

step "port buffers"
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# Buffer test_mode by hand, since buffer_ports skips inputs under case analysis
insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets test_mode] -buffer_name test_mode_input \
  -net_name test_mode_buffered

step "electrical repair"
# Repair signal slew to 1.5 ns, inside Liberty's 2.5 ns.
# Under the Liberty limit alone, fanout repair leaves chains of sg13g2_buf_1 with 1.6 ns edges, and gates on long
# wires run far off their tables. A tighter limit made this step run for more than 8 minutes.
set_max_transition 1.5 [current_design]
estimate_parasitics -placement
repair_design -max_wire_length 800 -slew_margin 10 -cap_margin 10
report_check_types -max_slew -max_capacitance -max_fanout -violators

step "detailed placement after electrical repair"
detailed_placement

step "setup repair"
# Repair the worst path of each endpoint only, which bounds the run time; the clock tree stage repairs the rest.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1 -repair_tns 0 -max_passes 50
report_worst_slack -max

step "detailed placement"
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators

step "power grid check"
# Fail on any supply pin or strap left off the grid
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $flow_dir/reports/power_grid_$net.rpt
}

write_db $flow_dir/place.odb

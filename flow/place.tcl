# Placement of the rxba block
source flow/setup.tcl

load_design floorplan
read_constraints
set_routing
source flow/outline.tcl

step "global placement without pins"
# Timing-driven placement stays off, since it fails on the scan-replaced netlist.
global_placement -skip_io -density 0.60 -pad_left 1 -pad_right 1

step "scan chains"
source flow/scan.tcl

step "pins"
source flow/pins.tcl
place_pins -hor_layers Metal3 -ver_layers Metal2

step "global placement"
global_placement -density 0.60 -pad_left 1 -pad_right 1
write_db $flow_dir/global_place.odb

step "port buffers and electrical repair"
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# Buffer test_mode by hand, since buffer_ports skips inputs under case analysis
insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets test_mode] -buffer_name test_mode_input \
  -net_name test_mode_buffered
repair_design
report_check_types -max_slew -max_capacitance -max_fanout

step "setup repair"
# Repair the worst path of each endpoint only, which bounds the run time; the clock tree stage repairs the rest.
estimate_parasitics -placement
repair_timing -setup -repair_tns 0 -max_passes 50

step "detailed placement"
detailed_placement
optimize_mirroring
check_placement -verbose

step "power grid check"
# Fail on any supply pin or strap left off the grid
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $flow_dir/reports/power_grid_$net.rpt
}

write_db $flow_dir/place.odb

# Slow-driver fix of the lost-event ECO on its extraction
# The stage reroutes the nets whose pins changed, and a rerouted net of the base can load a gate of a single size
# beyond its slack. Each driver above the slew bound on a failing path gets a buffer beside it for all its loads.
# Only cells are added: no cell of the base moves or changes size. A database with no failing path is left as it is.
source flow/setup.tcl
source flow/routing.tcl
source flow/parasitics.tcl
source flow/edit_lib.tcl
source flow/clock_lib.tcl
source flow/diode_lib.tcl
source flow/diode_eco_lib.tcl

set stage $::env(ECO_IN)
load_design $stage
set_routing
set_cut_resistances
set block [ord::get_db_block]
read_extracted $stage
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set worst [worst_slack -corner slow -max]
if {$worst >= 0} {
  step [format "no failing path (setup %.3f ns), %s kept" $worst $stage]
  exit
}
snapshot_design $block
remove_fillers
set_routing_adjustments
global_route -start_incremental

# Find the slow drivers of the failing paths
set db [ord::get_db]
set buffer_master [$db findMaster sg13g2_buf_4]
set done {}
foreach path [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -slack_max 0] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
    if {[get_property $pin slew_max] <= 0.4} continue
    set sta_net [get_nets -of_objects $pin]
    set net_name [get_full_name $sta_net]
    if {[lsearch -exact $done $net_name] >= 0} continue
    set net [sta::sta_to_db_net $sta_net]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    lappend done $net_name

    # Connect a buffer by hand, since insert_buffer stops with a segmentation fault on a routed net
    set driver_inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set index [llength $done]
    set buffer [odb::dbInst_create $block $buffer_master "${stage}_fix_buffer_$index"]
    lassign [$driver_inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set inner [odb::dbNet_create $block "${stage}_fix_net_$index"]
    set driver [sta::sta_to_db_pin $pin]
    $driver disconnect
    $driver connect $inner
    [$buffer findITerm A] connect $inner
    [$buffer findITerm X] connect $net
    step "$net_name buffered after [[$driver_inst getMaster] getName] [$driver_inst getName]"
  }
}
step "[llength $done] slow drivers buffered on the failing paths"

# Diodes at the SRAM pins and at the gates that SRAMs drive, on every net that the repair changed
step "[add_missing_macro_diodes $block] macro diodes added"

# Legalize the buffers with every other cell locked, and route the nets whose pins changed
legalize_changed $block
check_placement -verbose
global_connect
step "[drop_touched_wires $block] nets to route again"
global_route -end_incremental -congestion_report_file $flow_dir/reports/${stage}_fix_congestion.rpt
detailed_route -output_drc $flow_dir/reports/${stage}_fix_drc.rpt -droute_end_iter 24 -verbose 1

# Repair antennas with diodes, legalizing only the new cells
for {set pass 0} {$pass <= 3} {incr pass} {
  set violations [check_antennas]
  step "$violations antenna violations"
  if {$violations == 0 || $pass == 3} break
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
  legalize_changed $block
  detailed_route -output_drc $flow_dir/reports/${stage}_fix_drc.rpt -droute_end_iter 24 -verbose 1
}

step "fill"
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
write_db $flow_dir/$stage.odb

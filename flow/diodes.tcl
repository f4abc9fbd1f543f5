# Antenna diodes at the SRAMs, on a routed database
# Adds a diode beside each SRAM input that logic drives and beside each gate that an SRAM drives, where none lies
# within reach (flow/diode_lib.tcl). Only the new diodes are legalized, and only their nets are routed again. The
# stage runs after the last change to the netlist, so that no later buffer parts a diode from its pin.
source flow/setup.tcl
source flow/clock_lib.tcl
source flow/routing.tcl
source flow/edit_lib.tcl
source flow/diode_lib.tcl

set input $::env(DIODES_IN)
set output $::env(DIODES_OUT)
load_design $input
set_routing
set block [ord::get_db_block]
snapshot_design $block

remove_fillers
set_routing_adjustments
global_route -start_incremental

step "macro diodes"
step "[add_macro_diodes $block] diodes added"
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
# make diode-check judges the final database; a fault here is reported, and the database is written to show it
if {[catch {check_macro_diodes $block} message]} { step $message }
write_db $flow_dir/$output.odb

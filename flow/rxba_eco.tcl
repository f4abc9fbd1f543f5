# Timing ECO round of the 143 MHz revision
# Works on the routed database of the base revision or of the round before, with that database's extraction read in a
# new session. The clock tree, registers and SRAMs are held. Only new, resized and moved cells are legalized, and
# only the nets whose pins changed are routed again.
source flow/setup.tcl
source flow/routing.tcl
source flow/parasitics.tcl
source flow/edit_lib.tcl
source flow/clock_lib.tcl
source flow/diode_lib.tcl
source flow/diode_eco_lib.tcl
source flow/rxba_eco_lib.tcl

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
report_tns
snapshot_design $block

remove_fillers
set_routing_adjustments
global_route -start_incremental

# Fix the failing paths at their causes
set bound $::env(ECO_BOUND)
step "[center_fanout_buffers $bound 40] fanout buffers moved to the centre of their loads"
step "[buffer_long_drives $bound 0.35 80] long wires of weak drivers buffered"
step "[upsize_chain_buffers $bound] chain buffers upsized"
report_worst_slack -max

# Hold the clock tree and the SRAMs in the repair
# Flow revision 2 leaves the SRAMs free: they have no other size and stay fixed in place, and the resizer stops with
# RSZ-3009 where it must buffer a net that a held SRAM loads (a write-data net of the bitmap macros, in the second
# round on route_7's base).
set hold_macros [expr {![info exists ::env(FLOW_REV)] || $::env(FLOW_REV) != 2}]
set held_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 1
    incr held_nets
  }
}
set held_cells 0
foreach inst [$block getInsts] {
  set held [expr {$hold_macros && [[$inst getMaster] isBlock]}]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set held 1 }
  }
  if {$held} {
    $inst setDoNotTouch 1
    incr held_cells
  }
}
step "$held_nets clock nets and $held_cells clock cells[expr {$hold_macros ? { and SRAMs} : {}}] held"

# Hold the nets that carry an antenna diode of the base
# The resizer cannot split the loads of such a net (RSZ-3006 on a scan-enable net of the base of commit 61b2595), and
# loads moved to a new buffer would leave the diode on a net that no longer needs it.
set antenna_nets 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_antenna* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      incr antenna_nets
    }
  }
}
step "$antenna_nets nets with antenna diodes held"

# Keep every register at its size, since each is a sink of the frozen tree
set registers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isSequential]} { lappend registers [$master getName] }
  }
}
set_dont_use $registers

# Repair what is left
set_max_transition 1.5 [current_design]
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $bound -repair_tns 100 -skip_pin_swap
repair_timing -hold -hold_margin 0.04
report_worst_slack -max
report_worst_slack -min

# Release the held objects before legalization and routing, so that the database keeps no flag of this round
foreach net [$block getNets] { $net setDoNotTouch 0 }
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
# Diodes at the SRAM pins and at the gates that SRAMs drive, on every net that the repair changed
step "[add_missing_macro_diodes $block] macro diodes added"
legalize_changed $block
check_placement -verbose

# Route the touched nets again
step "[drop_touched_wires $block] nets to route again"
global_route -end_incremental -congestion_report_file $flow_dir/reports/${output}_congestion.rpt
detailed_route -output_drc $flow_dir/reports/${output}_drc.rpt -droute_end_iter 24 -verbose 1

step "antennas"
repair_antennas_routed $output

step "fill"
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
write_db $flow_dir/$output.odb

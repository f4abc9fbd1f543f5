# Functional ECO of the lost-event interrupt
# Works on a revision's routed release 2.0 database in place. The patch from flow/patch_cones.py gives the new
# registers, the gates of their cones and of the changed next states, and the gates that only fed the replaced
# next states. No cell of the release moves or changes size.
source flow/setup.tcl
source flow/routing.tcl
source flow/parasitics.tcl
source flow/edit_lib.tcl
source flow/clock_lib.tcl
source flow/diode_lib.tcl
source flow/diode_eco_lib.tcl

set stage_in $::env(ECO_IN)
set stage_out $::env(ECO_OUT)
load_design $stage_in
set_routing
set_cut_resistances
set db [ord::get_db]
set block [ord::get_db_block]
source $flow_dir/patch.tcl
snapshot_design $block

# Time the start on its own extraction, for the arrival of every net that the patch reads
read_extracted $stage_in
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# Open an incremental global route before any edit, so that every net that the edits touch is routed again
remove_fillers
set_routing_adjustments
global_route -start_incremental

# Largest fanout of a clock leaf and reach of a shared tie, as the tree and tie stages build them
set leaf_fanout 8
set max_fanout 8
set tie_fanout 8
set tie_reach 40.0

# Return a patch name as the database keeps it
# The database escapes the brackets inside a Verilog escaped name, but not those of a bus bit, and the patch writes
# both alike, so a net is looked up both ways.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet [db_name $name]]
  if {$net eq "NULL"} { set net [$block findNet $name] }
  if {$net eq "NULL"} { error "patch: no net $name in the database" }
  return $net
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} { error "patch: no instance $name in the database" }
  return $inst
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "patch: no master $name" }
  return $master
}

# Tell whether a net of the release can take no new load: a port, which must meet a buffer first, or a net at the
# fanout limit
proc net_full {net} {
  if {[llength [$net getBTerms]]} { return 1 }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  return [expr {$loads >= $::max_fanout}]
}

# Return the net of a patch reference, creating the patch's own nets on first use
# A net that can take no new load gives way to another net of the same value that the patch lists.
# Constants are left to the placement step, which finds each pin a tie cell nearby.
proc patch_net {reference} {
  lassign $reference kind name
  switch $kind {
    net {
      set net [find_net $name]
      if {![net_full $net]} { return $net }
      foreach other [dict get $::patch_equivalents $name] {
        set net [find_net $other]
        if {![net_full $net]} { return $net }
      }
      error "patch: $name and every net of its value are ports or at the fanout limit"
    }
    new {
      set net [[ord::get_db_block] findNet [db_name $name]]
      if {$net eq "NULL"} { set net [odb::dbNet_create [ord::get_db_block] [db_name $name]] }
      return $net
    }
    constant { return "constant $name" }
  }
  error "patch: unknown reference $reference"
}

# Return the latest arrival at a net's driver, in ns, and the driver's centre
proc driver_arrival {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    return [list $arrival [inst_centre $inst]]
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} { return [list 0.0 [list $x $y]] }
  }
  error "patch: net [$net getName] has no driver"
}

proc connect_pin {inst pin reference} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "patch: [$inst getName] has no pin $pin" }
  set net [patch_net $reference]
  if {[lindex $net 0] eq "constant"} {
    lappend ::tie_pins [list $iterm [lindex $net 1]]
    return
  }
  $iterm connect $net
}

# Centre of an instance in dbu
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find each new register's latest input among the nets of the release that its next state reads
# The register is placed at that net's driver, so the input with the least time left reaches it on the shortest
# wire. A register that reads only new registers is placed at the first of them.
set cone_drivers [dict create]
foreach cell $patch_cells {
  lassign $cell master connections output_pin output_net
  dict set cone_drivers $output_net $connections
}
set anchors [dict create]
foreach register $patch_registers {
  lassign $register name clock q_net d_reference
  set latest {}
  set sources {}
  set pending [list $d_reference]
  set seen [dict create]
  while {[llength $pending]} {
    set reference [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lassign $reference kind net_name
    if {[dict exists $seen $reference]} continue
    dict set seen $reference 1
    if {$kind eq "net"} {
      lassign [driver_arrival [find_net $net_name]] arrival centre
      if {$latest eq {} || $arrival > [lindex $latest 0]} { set latest [list $arrival $centre $net_name] }
    } elseif {$kind eq "new" && [dict exists $cone_drivers $net_name]} {
      foreach {pin input} [dict get $cone_drivers $net_name] { lappend pending $input }
    } elseif {$kind eq "new"} {
      lappend sources $net_name
    }
  }
  if {$latest ne {}} {
    dict set anchors $name [lindex $latest 1]
    step [format "%s: latest input %s at %.3f ns" $name [lindex $latest 2] [lindex $latest 0]]
  } else {
    dict set anchors $name [list from $sources]
  }
}

# Rate each clock leaf by the slack of its sinks
# A new sink slows the leaf by some tens of picoseconds, which its own registers' launch and capture then carry. A
# leaf is taken only if every path through its registers has 0.2 ns of setup and 0.1 ns of hold slack to spare.
set leaf_setup_margin 0.2
set leaf_hold_margin 0.1
set leaf_slack [dict create]
foreach {root names} $patch_leaves {
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set setup 1e9
    set hold 1e9
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      foreach pin_name {D Q} {
        if {[$inst findITerm $pin_name] eq "NULL"} continue
        set pin [get_pins [$inst getName]/$pin_name]
        set setup [expr {min($setup, [get_property $pin slack_max])}]
        if {$pin_name eq "D"} { set hold [expr {min($hold, [get_property $pin slack_min])}] }
      }
    }
    dict set leaf_slack $name [list $setup $hold]
  }
}

# Remove the gates that only fed the replaced next states
set removed 0
foreach name $patch_remove {
  set inst [find_inst $name]
  set freed {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend freed $net }
  }
  odb::dbInst_destroy $inst
  foreach net $freed {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
  }
  incr removed
}
step "$removed gates removed"

# Add the gates
set ::tie_pins {}
set added {}
foreach cell $patch_cells {
  lassign $cell master connections output_pin output_net
  set inst [odb::dbInst_create $block [find_master $master] lostirq_$output_net]
  foreach {pin reference} $connections { connect_pin $inst $pin $reference }
  connect_pin $inst $output_pin [list new $output_net]
  lappend added $inst
}
step "[llength $added] gates added"

# Add the registers as scan flip-flops
set registers {}
set scan_master [find_master sg13g2_sdfrbpq_1]
foreach register $patch_registers {
  lassign $register name clock q_net d_reference reset_reference
  set inst [odb::dbInst_create $block $scan_master [db_name $name]]
  connect_pin $inst D $d_reference
  connect_pin $inst Q [list new $q_net]
  connect_pin $inst RESET_B $reset_reference
  lappend registers [list $inst $clock $name]
  lappend added $inst
}
step "[llength $registers] registers added"

# Reconnect the changed next states
foreach change $patch_reconnect {
  lassign $change name pin reference
  set iterm [[find_inst $name] findITerm $pin]
  $iterm disconnect
  $iterm connect [patch_net $reference]
}
step "[llength $patch_reconnect] next states reconnected"

# Place each new cell at the centre of the pins that it connects, fixed ones first
# A gate that reads nets of the release sits at the centre of their drivers, so that each of those nets only gains a
# short stub, and the new gate drives the way on. Other gates settle between their pins over a few passes. Cells
# listed in fixed stay put.
proc place_at_centres {cells fixed} {
  set new_cells [dict create]
  foreach inst $cells { dict set new_cells [$inst getName] 1 }
  set placed [dict create]
  foreach inst $fixed { dict set placed [$inst getName] 1 }
  for {set pass 0} {$pass < 6} {incr pass} {
    foreach inst $cells {
      if {[lsearch -exact $fixed $inst] >= 0} continue
      set old_points {}
      set points {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst} continue
          set other_new [dict exists $new_cells [$other_inst getName]]
          if {$other_new && ![dict exists $placed [$other_inst getName]]} continue
          lappend points [inst_centre $other_inst]
          if {[$iterm isInputSignal] && [$other isOutputSignal] && !$other_new} {
            lappend old_points [inst_centre $other_inst]
          }
        }
        foreach bterm [$net getBTerms] {
          lassign [$bterm getFirstPinLocation] found x y
          if {!$found} continue
          lappend points [list $x $y]
          if {[$iterm isInputSignal]} { lappend old_points [list $x $y] }
        }
      }
      if {[llength $old_points]} { set points $old_points }
      if {![llength $points]} continue
      set sum_x 0
      set sum_y 0
      foreach point $points {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
      }
      $inst setLocation [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
      $inst setOrient R0
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
  foreach inst $cells {
    if {![dict exists $placed [$inst getName]]} { error "patch: [$inst getName] meets no placed pin" }
  }
}
place_at_centres $added {}

# Place each register at its anchor, and hang it on the leaf of its clock whose sinks lie nearest, among the leaves
# with room for one more sink. A register whose anchor lies farther than leaf_reach from those sinks moves towards
# them until it lies at leaf_reach: a leaf that reaches far across the block exceeds the clock slew limit at every
# one of its sinks, while the new nets of its data cones are buffered below.
set leaf_reach [ord::microns_to_dbu 100.0]
set leaf_nets [dict create]
foreach {root names} $patch_leaves {
  set nets {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL"} { lappend nets $net }
  }
  dict set leaf_nets $root $nets
}
set register_cells {}
set register_places [dict create]
foreach register $registers {
  lassign $register inst clock name
  set anchor [dict get $anchors $name]
  if {[lindex $anchor 0] eq "from"} {
    set sources [lindex $anchor 1]
    set anchor {}
    foreach source $sources {
      foreach other $patch_registers {
        if {[lindex $other 2] eq $source} { set anchor [dict get $register_places [lindex $other 0]] }
      }
    }
    if {$anchor eq {}} { error "patch: no anchor for $name" }
  }
  lassign $anchor x y
  dict set register_places $name [list $x $y]
  set best {}
  foreach net [dict get $leaf_nets $clock] {
    set sinks 0
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [inst_centre [$iterm getInst]] sink_x sink_y
      incr sum_x $sink_x
      incr sum_y $sink_y
      incr sinks
    }
    if {$sinks == 0 || $sinks >= $leaf_fanout} continue
    lassign [dict get $leaf_slack [$net getName]] setup hold
    if {$setup < $leaf_setup_margin || $hold < $leaf_hold_margin} continue
    set distance [expr {abs($sum_x / $sinks - $x) + abs($sum_y / $sinks - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $net $sinks [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]]
    }
  }
  if {$best eq {}} { error "patch: no leaf of $clock has room for [$inst getName]" }
  lassign $best distance net sinks centre_x centre_y
  if {$distance > $leaf_reach} {
    set pull [expr {1.0 - double($leaf_reach) / $distance}]
    step [format "%s moved %.1f um from its anchor towards the sinks of %s" [$inst getName] \
      [ord::dbu_to_microns [expr {round($pull * $distance)}]] [$net getName]]
    set x [expr {round($x + $pull * ($centre_x - $x))}]
    set y [expr {round($y + $pull * ($centre_y - $y))}]
    set distance [expr {abs($centre_x - $x) + abs($centre_y - $y)}]
    dict set register_places $name [list $x $y]
  }
  [$inst findITerm CLK] connect $net
  $inst setLocation $x $y
  $inst setOrient R0
  $inst setPlacementStatus PLACED
  lappend register_cells $inst
  lassign [dict get $leaf_slack [$net getName]] setup hold
  step [format "%s on leaf %s (%d sinks before, slack %.3f ns setup, %.3f ns hold), whose sinks lie %.1f um from it" \
    [$inst getName] [$net getName] $sinks $setup $hold [ord::dbu_to_microns $distance]]
}
place_at_centres $added $register_cells

# Thread each register into the scan chain of its clock, in front of the nearest flip-flop of that clock
foreach register $registers {
  lassign $register inst clock
  lassign [inst_centre $inst] x y
  set clock_net [[$inst findITerm CLK] getNet]
  set best {}
  foreach other [$block getInsts] {
    if {$other eq $inst || [lsearch -exact $added $other] >= 0} continue
    set scan_in [$other findITerm SCD]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} continue
    set other_clock [[$other findITerm CLK] getNet]
    if {$other_clock eq "NULL" || [lsearch -exact [dict get $leaf_nets $clock] $other_clock] < 0} continue
    lassign [inst_centre $other] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} { set best [list $distance $other] }
  }
  if {$best eq {}} { error "patch: no scan flip-flop of $clock near [$inst getName]" }
  set next [lindex $best 1]
  set next_scan_in [$next findITerm SCD]
  set chain_net [$next_scan_in getNet]
  [$inst findITerm SCD] connect $chain_net
  [$inst findITerm SCE] connect [[$next findITerm SCE] getNet]
  $next_scan_in disconnect
  $next_scan_in connect [[$inst findITerm Q] getNet]
  step "[$inst getName] threaded into the scan chain in front of [$next getName]"
}

# Tie each constant pin to a shared tie cell nearby, or to a new one
foreach entry $::tie_pins {
  lassign $entry iterm value
  set master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
  set inst [$iterm getInst]
  lassign [inst_centre $inst] x y
  set best {}
  foreach tie [$block getInsts] {
    if {[[$tie getMaster] getName] ne $master} continue
    set tie_output {}
    foreach tie_iterm [$tie getITerms] {
      if {[$tie_iterm isOutputSignal]} { set tie_output [$tie_iterm getNet] }
    }
    if {$tie_output eq {} || $tie_output eq "NULL"} continue
    if {[llength [$tie_output getITerms]] - 1 >= $tie_fanout} continue
    lassign [inst_centre $tie] tie_x tie_y
    set distance [ord::dbu_to_microns [expr {abs($tie_x - $x) + abs($tie_y - $y)}]]
    if {$distance > $tie_reach} continue
    if {$best eq {} || $distance < [lindex $best 0]} { set best [list $distance $tie_output] }
  }
  if {$best eq {}} {
    set tie [odb::dbInst_create $block [find_master $master] lostirq_tie_[$inst getName]]
    set tie_net [odb::dbNet_create $block lostirq_tie_net_[$inst getName]]
    foreach tie_iterm [$tie getITerms] {
      if {[$tie_iterm isOutputSignal]} { $tie_iterm connect $tie_net }
    }
    $tie setLocation $x $y
    $tie setOrient R0
    $tie setPlacementStatus PLACED
    lappend added $tie
    $iterm connect $tie_net
    step "[$inst getName]/[[$iterm getMTerm] getName] tied to a new $master"
  } else {
    $iterm connect [lindex $best 1]
    step [format "%s/%s tied to %s, %.1f um away" [$inst getName] [[$iterm getMTerm] getName] \
      [[lindex $best 1] getName] [lindex $best 0]]
  }
}

# Buffer the new nets that run long, with every cell and net of the release held
# The events and the interrupt cross the block, and a small gate cannot drive such a wire within the slew limit.
# Every other net keeps the parasitics of the start's extraction.
set new_cells [dict create]
foreach inst $added { dict set new_cells [$inst getName] 1 }
foreach inst [$block getInsts] {
  if {![dict exists $new_cells [$inst getName]]} { $inst setDoNotTouch 1 }
}
set held_nets 0
foreach net [$block getNets] {
  set new_net 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [dict exists $new_cells [[$iterm getInst] getName]]} { set new_net 1 }
  }
  if {!$new_net} {
    $net setDoNotTouch 1
    incr held_nets
  }
}
step "$held_nets nets of the release held"
estimate_parasitics -placement
set_max_transition 1.5 [current_design]
# The repair can stop with RSZ-3006 on a new net whose loads it fails to split. The nets it repaired before that
# keep their buffers, and the timing repair below sizes and buffers the rest.
if {[catch {repair_design -max_wire_length 300 -slew_margin 20 -cap_margin 20} message]} {
  step "repair_design stopped: $message"
}

# Size and buffer the new paths for 0.3 ns of setup slack and 0.05 ns of hold slack
# The events come from three units up to 700 um apart, and a gate of the smallest size loses more than a nanosecond
# on such a wire. Only new cells and nets can change here.
repair_timing -setup -setup_margin 0.3 -skip_pin_swap
repair_timing -hold -hold_margin 0.05
report_worst_slack -max
report_worst_slack -min
foreach inst [$block getInsts] {
  if {![dict exists $new_cells [$inst getName]] && [$inst isDoNotTouch]} continue
  if {![dict exists $new_cells [$inst getName]]} { lappend added $inst }
}
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net [$block getNets] { $net setDoNotTouch 0 }

# Diodes at the SRAM pins and at the gates that SRAMs drive, on every net that the repair changed
step "[add_missing_macro_diodes $block] macro diodes added"

# Legalize the new cells in free sites, with every cell of the release locked
legalize_changed $block
check_placement -verbose
global_connect

# Route the nets whose pins changed
step "[drop_touched_wires $block] nets to route again"
global_route -end_incremental -congestion_report_file $flow_dir/reports/${stage_out}_congestion.rpt
detailed_route -output_drc $flow_dir/reports/${stage_out}_drc.rpt -droute_end_iter 24 -verbose 1

# Repair antennas with diodes, legalizing only the new cells
# The flow's own antenna loop legalizes every cell, which the frozen placement must not risk.
for {set pass 0} {$pass <= 3} {incr pass} {
  set violations [check_antennas]
  step "$violations antenna violations"
  if {$violations == 0 || $pass == 3} break
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
  legalize_changed $block
  detailed_route -output_drc $flow_dir/reports/${stage_out}_drc.rpt -droute_end_iter 24 -verbose 1
}

step "fill"
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
write_db $flow_dir/$stage_out.odb

# Helpers for edits of a routed database
# The repair rounds hold their own copy of the first two, written before this file; it moves onto these procs with
# the next change of the repair stage, since any change to it rebuilds every round from the routed database.

# Record every cell's place and master and every net's pins
proc snapshot_design {block} {
  set ::edit_cells [dict create]
  foreach inst [$block getInsts] {
    dict set ::edit_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  set ::edit_pins [dict create]
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
    dict set ::edit_pins [$net getName] [lsort $pins]
  }
}

proc cell_unchanged {inst} {
  set name [$inst getName]
  expr {[dict exists $::edit_cells $name] &&
        [dict get $::edit_cells $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]}
}

# Drop the wires of every net whose pins moved or changed since the snapshot, and return their number
proc drop_touched_wires {block} {
  set touched 0
  foreach net [$block getNets] {
    set name [$net getName]
    set pins {}
    set moved 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]
      if {![cell_unchanged $inst]} { set moved 1 }
    }
    if {!$moved && [dict exists $::edit_pins $name] && [dict get $::edit_pins $name] eq [lsort $pins]} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr touched
  }
  return $touched
}

# Legalize with every unchanged cell locked, so that only new and resized cells move
proc legalize_changed {block} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [cell_unchanged $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  step "[llength $locked] cells held in place"
}

# Check antennas and repair them until none is left, at most three times
proc repair_antennas_routed {output} {
  global flow_dir
  for {set pass 0} {$pass <= 3} {incr pass} {
    set violations [check_antennas]
    step "$violations antenna violations"
    if {$violations == 0 || $pass == 3} break
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
    detailed_placement
    detailed_route -output_drc $flow_dir/reports/${output}_drc.rpt -droute_end_iter 24 -verbose 1
  }
}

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

# Upsize the weakest buffers on the worst setup paths
# The repair leaves chains of sg13g2_buf_1 fanout buffers on some near-critical paths, and its buffering and pin
# swaps there read worse once routed. A size change keeps each net and its extracted wires. Every sg13g2_buf_1 on the
# worst path of each endpoint under a slack bound becomes an sg13g2_buf_2. Returns the number of cells resized.
proc upsize_path_buffers {slack_bound path_count} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set stronger [$db findMaster sg13g2_buf_2]
  set resized {}
  foreach path [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 \
                  -slack_max $slack_bound] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst eq "NULL" || [lsearch -exact $resized $inst] >= 0} continue
      if {[[$inst getMaster] getName] ne "sg13g2_buf_1"} continue
      # Clock buffers stay as the tree was built
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL" && [$output getSigType] ne "CLOCK"} {
        $inst swapMaster $stronger
        lappend resized $inst
      }
    }
  }
  return [llength $resized]
}

# Strengthen the slow drivers on the worst setup paths
# The resizer reads some long nets lighter than their extraction, so its own repair leaves a gate of a single size
# driving them with over 1 ns of slew. A driver with a stronger size of its own takes it; any other gets a buffer
# beside it for all its loads.
proc strengthen_slow_drivers {prefix slack_bound slew_bound path_count} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set buffer_master [$db findMaster sg13g2_buf_4]
  set done {}
  foreach path [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 \
                  -slack_max $slack_bound] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
      if {[get_property $pin slew_max] <= $slew_bound} continue
      set sta_net [get_nets -of_objects $pin]
      set net_name [get_full_name $sta_net]
      if {[lsearch -exact $done $net_name] >= 0} continue
      set net [sta::sta_to_db_net $sta_net]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
      lappend done $net_name
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set master [[$inst getMaster] getName]
      set stronger [$db findMaster [regsub {_1$} $master _2]]
      if {[string match *_1 $master] && $stronger ne "NULL"} {
        $inst swapMaster $stronger
      } else {
        # insert_buffer stops with a segmentation fault on a routed net, so the buffer is connected by hand
        set index [llength $done]
        set buffer [odb::dbInst_create $block $buffer_master "${prefix}_slow_buffer_$index"]
        lassign [$inst getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set inner [odb::dbNet_create $block "${prefix}_slow_net_$index"]
        set driver [sta::sta_to_db_pin $pin]
        $driver disconnect
        $driver connect $inner
        [$buffer findITerm A] connect $inner
        [$buffer findITerm X] connect $net
      }
    }
  }
  return [llength $done]
}

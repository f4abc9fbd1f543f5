# Fixes of the 143 MHz timing ECO

proc eco_db_inst {pin} { return [sta::sta_to_db_inst [get_cells -of_objects $pin]] }
proc eco_db_net {pin} { return [sta::sta_to_db_net [get_nets -of_objects $pin]] }

# Return each output pin on the worst path of every endpoint under the slack bound, once
# Ports, clock nets and the registers' own outputs are left out, except where noted by the caller.
proc eco_path_drivers {slack_bound {with_registers 0}} {
  set drivers {}
  set seen [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 \
                  -slack_max $slack_bound] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
      set name [get_full_name $pin]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      set inst [eco_db_inst $pin]
      if {!$with_registers && [[$inst getMaster] isSequential]} continue
      set net [eco_db_net $pin]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
      lappend drivers $pin
    }
  }
  return $drivers
}

# Half-perimeter of a net's pins, in um
proc eco_net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} { return 0.0 }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / 1000.0}]
}

# Buffer long wires that weak drivers on failing paths carry
# A logic gate or register that drives a long net alone shows a slow edge (up to 1 ns at the slow corner on this
# layout). A buffer placed at the driver takes the wire, so the gate sees only the short stub. Returns the number of
# buffers inserted.
proc buffer_long_drives {slack_bound min_slew min_span} {
  set inserted 0
  foreach pin [eco_path_drivers $slack_bound 1] {
    if {[get_property $pin slew_max] < $min_slew} continue
    set span [eco_net_span [eco_db_net $pin]]
    if {$span < $min_span} continue
    set inst [eco_db_inst $pin]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set x [expr {[$box xMax] / 1000.0}]
    set y [expr {[$box yMin] / 1000.0}]
    set cell [expr {$span > 300 ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
    set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    insert_buffer -buffer_cell $cell -load_pins $loads -location [list $x $y] -buffer_name eco_drive \
      -net_name eco_drive_net
    incr inserted
  }
  return $inserted
}

# Strengthen the fanout buffers on failing paths
# The repair left chains of sg13g2_buf_1 and sg13g2_buf_2 that spread one select to many registers. Each becomes an
# sg13g2_buf_4, which keeps its net and its wires. Returns the number of cells resized.
proc upsize_chain_buffers {slack_bound} {
  set stronger [[ord::get_db] findMaster sg13g2_buf_4]
  set resized 0
  foreach pin [eco_path_drivers $slack_bound] {
    set inst [eco_db_inst $pin]
    if {[[$inst getMaster] getName] ni {sg13g2_buf_1 sg13g2_buf_2}} continue
    $inst swapMaster $stronger
    incr resized
  }
  return $resized
}

# Move fanout buffers on failing paths to the centre of their loads
# Some of the repair's fanout buffers stand well outside the group that they drive, so every load sees the long wire.
# Each such buffer moves to its loads' centre, where legalization then finds it a site, but only where the move
# brings it no further from its own driver: a weak driver must not take over the long wire. Buffers that the repair
# placed along a long wire (wire*, max_length*) stay where they are. Returns the number of cells moved.
proc center_fanout_buffers {slack_bound min_distance} {
  set moved 0
  foreach pin [eco_path_drivers $slack_bound] {
    set inst [eco_db_inst $pin]
    if {![string match fanout* [$inst getName]]} continue
    set loads 0
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm [[eco_db_net $pin] getITerms] {
      if {![$iterm isInputSignal]} continue
      set box [[$iterm getInst] getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr loads
    }
    if {$loads < 2} continue
    set box [$inst getBBox]
    set x [expr {round($sum_x / $loads - [$box getDX] / 2.0)}]
    set y [expr {round($sum_y / $loads - [$box getDY] / 2.0)}]
    if {(abs($x - [$box xMin]) + abs($y - [$box yMin])) / 1000.0 < $min_distance} continue

    # Keep the input wire no longer
    set driver [eco_input_driver $inst]
    if {$driver eq ""} continue
    lassign $driver driver_x driver_y
    set before [expr {abs([$box xMin] - $driver_x) + abs([$box yMin] - $driver_y)}]
    set after [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$after > $before} continue
    $inst setLocation $x $y
    incr moved
  }
  return $moved
}

# Place of the cell that drives a buffer's input, or an empty list for a port
proc eco_input_driver {inst} {
  set net [[$inst findITerm A] getNet]
  if {$net eq "NULL"} { return {} }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      return [list [$box xMin] [$box yMin]]
    }
  }
  return {}
}

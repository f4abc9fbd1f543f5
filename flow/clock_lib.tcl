# Clock structure helpers

# Pin location in um
proc iterm_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc iterm_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Place a clock buffer at a point, on the cell grid, fed from a net, and return its new output net
proc new_clock_buffer {block name master_name input_net x y} {
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  set row [nearest_row $block [ord::microns_to_dbu $y]]
  set site_width [[$row getSite] getWidth]
  set origin_x [lindex [$row getOrigin] 0]
  set steps [expr {round(([ord::microns_to_dbu $x] - [$master getWidth] / 2 - $origin_x) / double($site_width))}]
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {$origin_x + $steps * $site_width}] [lindex [$row getOrigin] 1]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  # Name the net apart from its driver, since a netlist can't give a cell and a wire one name
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  return $net
}

# Placement row nearest to a height, in database units
proc nearest_row {block y} {
  set best ""
  set best_distance 1e12
  foreach row [$block getRows] {
    set distance [expr {abs([lindex [$row getOrigin] 1] - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $row
    }
  }
  return $best
}

# Put a buffer in front of a cell's clock input, beside it
proc add_delay_buffer {block inst master_name} {
  set input [$inst findITerm A]
  if {$input eq "NULL"} { set input [$inst findITerm CLK] }
  set net [$input getNet]
  set count 0
  while {[$block findInst [$inst getName]_delay$count] ne "NULL"} { incr count }
  lassign [$inst getLocation] x y
  set name [$inst getName]_delay$count
  set new_net [new_clock_buffer $block $name $master_name $net [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  $input disconnect
  $input connect $new_net
}

# Add enough buffers for a delay in one step, at least one
proc add_delay_buffers {block inst master_name delay} {
  set count [expr {max(1, int(($delay - 0.02) / $::buffer_delay))}]
  for {set index 0} {$index < $count} {incr index} {
    add_delay_buffer $block $inst $master_name
  }
}

# Inputs of a net, the port's and driver's aside
proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || ([$iterm getIoType] eq "INPUT")} { lappend loads $iterm }
  }
  return $loads
}

# Clock pins of the flip-flops behind a clock net, through buffers, inverters and clock gates
proc clock_registers {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [clock_loads $current] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$master getName]
      if {[$master isBlock]} continue
      if {[string match sg13g2_slgcp_* $name]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $name]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      } elseif {[$master findMTerm CLK] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins [get_pins [iterm_pin_name $iterm]]
      }
    }
  }
  return $pins
}

# Mean of the latest rising arrivals at clock pins, in ns
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / max(1, [llength $pins])}]
}

# Nearest tap of the grid to a point, as spine_row
proc nearest_tap {spine_x tap_y x y} {
  set best ""
  set best_distance 1e9
  dict for {spine sx} $spine_x {
    dict for {row ty} $tap_y {
      set distance [expr {abs($x - $sx) + abs($y - $ty)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best ${spine}_$row
      }
    }
  }
  return $best
}

# Split clock buffers that drive more than a fanout limit
# The tree builder gives some branch heads 16 or 32 loads, and the kit's fanout limit of 8 binds clock nets too. Each
# further group of loads, taken in order of x, gets a copy of the buffer at its centre, fed from the same net, so
# that the branch keeps its depth. Returns the number of copies.
proc split_clock_fanout {block limit} {
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set buffer [$driver getInst]
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads [list {*}[iterm_location $iterm] $iterm] }
    }
    if {[llength $loads] <= $limit} continue
    set loads [lsort -real -index 0 $loads]
    set input [[$buffer findITerm A] getNet]
    for {set first $limit} {$first < [llength $loads]} {incr first $limit} {
      set group [lrange $loads $first [expr {$first + $limit - 1}]]
      set x 0.0
      set y 0.0
      foreach load $group { set x [expr {$x + [lindex $load 0]}]; set y [expr {$y + [lindex $load 1]}] }
      set name [$buffer getName]_split[expr {$first / $limit}]
      set copy [new_clock_buffer $block $name [[$buffer getMaster] getName] $input \
        [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
      foreach load $group {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $copy
      }
      incr split
    }
  }
  return $split
}

# Clock tree helpers of the recovered flow

# Clock buffers from clock ports down, in order of depth, through the clock gates or not
proc clock_tree_buffers {block {ports {clk clk_axi}} {through_gates 1}} {
  set order {}
  set nets {}
  foreach port $ports { lappend nets [[$block findBTerm $port] getNet] }
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [clock_loads $net] {
        set inst [$iterm getInst]
        set name [[$inst getMaster] getName]
        if {[regexp {^sg13g2_buf_} $name]} {
          lappend order $inst
          lappend next [[$inst findITerm X] getNet]
        } elseif {$through_gates && [string match sg13g2_slgcp_* $name]} {
          lappend next [[$inst findITerm GCLK] getNet]
        }
      }
    }
    set nets $next
  }
  return $order
}

# Clock buffers of the tree by master, with their area in um2
proc clock_buffer_summary {block} {
  set counts [dict create]
  set area 0.0
  foreach inst [clock_tree_buffers $block] {
    set master [$inst getMaster]
    dict incr counts [$master getName]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  set text {}
  foreach name [lsort [dict keys $counts]] { lappend text "[dict get $counts $name] $name" }
  return [format "%s, %.0f um2" [join $text ", "] $area]
}

# Latest-arrival spread of a set of clock pins, in ns
proc arrival_range {pins} {
  set low 1e9
  set high -1e9
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  return [list $low $high]
}

# Worst slew at a set of clock pins, in ns
proc worst_clock_slew {pins} {
  set worst 0.0
  foreach pin $pins { set worst [expr {max($worst, [get_property $pin slew_max])}] }
  return $worst
}

# Ungated nets of the core clock tree within a distance of a point, with the arrival at their driver's output
# The distance is to the net's nearest pin, where a new load would join it.
proc tree_points_near {block x y distance} {
  set points {}
  foreach inst [clock_tree_buffers $block clk 0] {
    set net [[$inst findITerm X] getNet]
    set nearest 1e9
    foreach iterm [$net getITerms] {
      lassign [iterm_location $iterm] px py
      set nearest [expr {min($nearest, abs($px - $x) + abs($py - $y))}]
    }
    if {$nearest > $distance} continue
    lappend points [list $net [get_property [get_pins [$inst getName]/X] arrival_max_rise] $nearest]
  }
  return $points
}

# Give a cell another master and estimate the wires again
# The placement estimate of a net depends on its driver and loads: read on the estimate from before a swap, a
# channel driver taken from sg13g2_buf_4 to sg13g2_buf_16 read 41 ps early, and a pin buffer taken from sg13g2_buf_4
# to sg13g2_buf_8 read 120 ps early (runs/cts_5.rst).
proc resize_estimated {inst master} {
  $inst swapMaster [[ord::get_db] findMaster $master]
  estimate_parasitics -placement
}

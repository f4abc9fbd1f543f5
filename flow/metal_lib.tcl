# Procedures of the metal-only stage

proc dict_get_default {values key default} {
  if {[dict exists $values $key]} { return [dict get $values $key] }
  return $default
}

# Tell whether a spare is taken: a tie always, a diode on a net, any other cell with its output on a net
proc spare_used {inst} {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_tie* $master]} { return 1 }
  foreach iterm [$inst getITerms] {
    if {$master eq "sg13g2_antennanp" && [$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return 1 }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return 1 }
  }
  return 0
}

# The database escapes the brackets inside a Verilog escaped name but not those of a bus bit, and the patch writes
# both alike, so a net is looked up both ways
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet [db_name $name]]
  if {$net eq "NULL"} { set net [$block findNet $name] }
  if {$net eq "NULL"} { error "metal: no net $name in the database" }
  return $net
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} { error "metal: no instance $name in the database" }
  return $inst
}

# Tell whether a net of the release can take no new load: a port, or a net at the fanout limit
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
      error "metal: $name and every net of its value are ports or at the fanout limit"
    }
    new {
      set block [ord::get_db_block]
      set net [$block findNet [db_name $name]]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [db_name $name]]
        lappend ::new_nets $net
      }
      return $net
    }
  }
  error "metal: a spare pin cannot take the reference $reference"
}

# Move a pin from its tie or net onto another net
proc rewire {iterm net} {
  if {$iterm eq "NULL"} { error "metal: no such pin" }
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $held
}

# Latest arrival at a net's driver, in ns, and the driver's centre
proc driver_arrival {net} {
  set driver [net_driver $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set pin [get_pins [$inst getName]/[[$driver getMTerm] getName]]
    set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    return [list $arrival [inst_centre $inst]]
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} { return [list 0.0 [list $x $y]] }
  }
  error "metal: net [$net getName] has no driver"
}

# Return the centre of the driver of a register's latest input among the release's nets, or {from REGISTERS} when
# its next state reads only new registers
proc register_anchor {register} {
  lassign $register name clock q_net d_reference
  set drivers [dict create]
  foreach cell $::patch_cells {
    dict set drivers [lindex $cell 3] [lindex $cell 1]
  }
  set new_registers [dict create]
  foreach other $::patch_registers { dict set new_registers [lindex $other 2] [lindex $other 0] }
  set latest {}
  set sources {}
  set pending [list $d_reference]
  set seen [dict create]
  while {[llength $pending]} {
    set reference [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lassign $reference kind net_name
    if {[dict exists $seen $kind/$net_name]} continue
    dict set seen $kind/$net_name 1
    if {$kind eq "net"} {
      lassign [driver_arrival [find_net $net_name]] arrival centre
      if {$latest eq {} || $arrival > [lindex $latest 0]} { set latest [list $arrival $centre] }
    } elseif {$kind eq "new" && [dict exists $drivers $net_name]} {
      foreach {pin input} [dict get $drivers $net_name] { lappend pending $input }
    } elseif {$kind eq "new" && [dict exists $new_registers $net_name]} {
      lappend sources [dict get $new_registers $net_name]
    }
  }
  if {$latest ne {}} { return [lindex $latest 1] }
  return [list from [lindex $sources 0]]
}

# Give each patch gate the free spare of its master nearest the centre of the pins that it connects
# A gate that reads nets of the release sits at the centre of those nets' nearest pins alone, so that each release
# net gains only a stub and the new nets, which the stage may buffer, carry the distance. The other gates sit at the
# centre of the chosen flip-flops and of the gates that they connect, and settle over a few passes, each pass
# choosing afresh from the places of the last.
proc assign_gates {cells registers reconnect register_flops pool_name} {
  upvar $pool_name pool
  set fixed [dict create]
  foreach register $registers {
    lassign $register name clock q_net d_reference
    set flop [dict get $register_flops $name]
    dict lappend fixed [lindex $d_reference 1]/load [inst_centre $flop]
    dict lappend fixed $q_net/driver [inst_centre $flop]
  }
  foreach change $reconnect {
    lassign $change name pin reference
    dict lappend fixed [lindex $reference 1]/load [inst_centre [find_inst $name]]
  }
  set cells [order_gates $cells $registers $reconnect]
  set places [dict create]
  set chosen [dict create]
  for {set pass 0} {$pass < 5} {incr pass} {
    set free [dict create]
    dict for {master insts} $pool { dict set free $master $insts }
    set chosen [dict create]
    foreach cell $cells {
      lassign $cell master connections output_pin output_net
      set points {}
      set release_points {}
      foreach {pin reference} $connections {
        lassign $reference kind name
        if {$kind eq "net" && [dict exists $places $output_net]} {
          set tap [nearest_tap $reference [dict get $places $output_net]]
          dict set ::input_nets $output_net/$pin [lindex $tap 0]
          lappend release_points [lindex $tap 1]
        } elseif {$kind eq "net"} {
          lappend release_points [lindex [driver_arrival [find_net $name]] 1]
        } elseif {[dict exists $places $name]} {
          lappend points [dict get $places $name]
        } elseif {[dict exists $fixed $name/driver]} {
          lappend points {*}[dict get $fixed $name/driver]
        }
      }
      if {[dict exists $fixed $output_net/load]} { lappend points {*}[dict get $fixed $output_net/load] }
      foreach other $cells {
        foreach {pin reference} [lindex $other 1] {
          if {[lindex $reference 1] eq $output_net && [dict exists $places [lindex $other 3]]} {
            lappend points [dict get $places [lindex $other 3]]
          }
        }
      }
      if {[llength $release_points]} { set points $release_points }
      if {![llength $points]} continue
      set sum_x 0
      set sum_y 0
      foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
      }
      set x [expr {$sum_x / [llength $points]}]
      set y [expr {$sum_y / [llength $points]}]
      if {![dict exists $free $master]} { error "metal: no spare $master in the base" }
      set best {}
      foreach inst [dict get $free $master] {
        lassign [inst_centre $inst] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$best eq {} || $distance < [lindex $best 0]} { set best [list $distance $inst] }
      }
      if {$best eq {}} { error "metal: every spare $master is taken" }
      set inst [lindex $best 1]
      dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $inst]
      dict set chosen $output_net $inst
      dict set places $output_net [inst_centre $inst]
    }
  }
  foreach cell $cells {
    if {![dict exists $chosen [lindex $cell 3]]} { error "metal: gate of [lindex $cell 3] meets no placed pin" }
  }
  dict for {output_net inst} $chosen {
    set master [[$inst getMaster] getName]
    dict set pool $master [lsearch -all -inline -not -exact [dict get $pool $master] $inst]
  }
  return $chosen
}

# Return the net of the release, among a reference's net and its equivalents with room, with the pin nearest a
# place, and that pin's place
# A new load beside a pin that the net already reaches lengthens it by a stub, where the driver may lie far off.
proc nearest_tap {reference place} {
  lassign $reference kind name
  lassign $place x y
  set best {}
  foreach other [concat [list $name] [dict_get_default $::patch_equivalents $name {}]] {
    set net [find_net $other]
    if {[net_full $net]} continue
    foreach iterm [$net getITerms] {
      if {[string match spare_* [[$iterm getInst] getName]]} continue
      set point [inst_centre [$iterm getInst]]
      set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if {$best eq {} || $distance < [lindex $best 0]} { set best [list $distance $net $point] }
    }
  }
  if {$best eq {}} { return [list [patch_net $reference] [lindex [driver_arrival [patch_net $reference]] 1]] }
  return [lrange $best 1 2]
}

# Order the gates from the registers back, so that each gate's load is placed before it, with the gates of the
# core clock's registers first, since their paths have a tenth of the AXI paths' slack
proc order_gates {cells registers reconnect} {
  set level [dict create]
  set rank [dict create]
  foreach register $registers {
    lassign $register name clock q_net d_reference
    dict set level [lindex $d_reference 1] 0
    dict set rank [lindex $d_reference 1] [expr {$clock eq "clk" ? 0 : 1}]
  }
  foreach change $reconnect {
    dict set level [lindex [lindex $change 2] 1] 0
    dict set rank [lindex [lindex $change 2] 1] 1
  }
  set changed 1
  while {$changed} {
    set changed 0
    foreach cell $cells {
      set output [lindex $cell 3]
      if {![dict exists $level $output]} continue
      foreach {pin reference} [lindex $cell 1] {
        lassign $reference kind name
        if {$kind ne "new"} continue
        set next [expr {[dict get $level $output] + 1}]
        set next_rank [dict get $rank $output]
        if {![dict exists $level $name] || [dict get $level $name] < $next} {
          dict set level $name $next
          set changed 1
        }
        if {![dict exists $rank $name] || [dict get $rank $name] > $next_rank} {
          dict set rank $name $next_rank
          set changed 1
        }
      }
    }
  }
  set keyed {}
  foreach cell $cells {
    set output [lindex $cell 3]
    if {![dict exists $level $output]} { error "metal: gate of $output feeds no register of the patch" }
    lappend keyed [list [dict get $rank $output] [dict get $level $output] $cell]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Thread a new register into the scan chain of its clock, in front of the nearest flip-flop on a leaf of that clock
# The scan enable comes from the nearest enable net with room under the fanout limit.
proc thread_scan {flop} {
  set block [ord::get_db_block]
  lassign [clock_source [[$flop findITerm CLK] getNet]] clock gated
  lassign [inst_centre $flop] x y
  set candidates {}
  foreach other [$block getInsts] {
    if {$other eq $flop || [string match spare_* [$other getName]]} continue
    set scan_in [$other findITerm SCD]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} continue
    set clock_net [[$other findITerm CLK] getNet]
    if {$clock_net eq "NULL" || [lindex [clock_source $clock_net] 0] ne $clock} continue
    lassign [inst_centre $other] other_x other_y
    lappend candidates [list [expr {abs($other_x - $x) + abs($other_y - $y)}] $other]
  }
  set candidates [lsort -integer -index 0 $candidates]
  if {![llength $candidates]} { error "metal: no scan flip-flop of $clock near [$flop getName]" }
  set next [lindex $candidates 0 1]
  set enable {}
  foreach candidate $candidates {
    set net [[[lindex $candidate 1] findITerm SCE] getNet]
    if {![net_full $net]} {
      set enable $net
      break
    }
  }
  if {$enable eq {}} { error "metal: no scan enable net with room near [$flop getName]" }
  set next_scan_in [$next findITerm SCD]
  set chain_net [$next_scan_in getNet]
  rewire [$flop findITerm SCD] $chain_net
  rewire [$flop findITerm SCE] $enable
  rewire $next_scan_in [[$flop findITerm Q] getNet]
  step "[$flop getName] threaded into the $clock chain in front of [$next getName], enable on [$enable getName]"
}

# Return a net's pins' bounding half-perimeter in um
proc net_length {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [inst_centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} { return 0.0 }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [ord::dbu_to_microns [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]]
}

# Drive each new net longer than the given length from the free spare buffer that lies best on its way, within reach
# of its driver
proc buffer_long_nets {length_um tight_length_um tight_slack_ns pool_name} {
  upvar $pool_name pool
  set block [ord::get_db_block]
  set buffered 0
  # The nets on the tightest paths choose first, by the setup slack at their drivers on estimated wires
  estimate_parasitics -placement
  set order {}
  foreach net $::new_nets {
    set driver [net_driver $net]
    if {$driver eq "NULL"} continue
    set slack [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] slack_max]
    if {![string is double -strict $slack]} { set slack 1e9 }
    lappend order [list $slack $net]
  }
  foreach item [lsort -real -index 0 $order] {
    lassign $item slack net
    set length [net_length $net]
    if {$length <= $length_um && !($slack < $tight_slack_ns && $length > $tight_length_um)} continue
    set driver [net_driver $net]
    lassign [inst_centre [$driver getInst]] x y
    set sum_x 0
    set sum_y 0
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [inst_centre [$iterm getInst]] load_x load_y
      incr sum_x $load_x
      incr sum_y $load_y
      incr loads
    }
    if {!$loads} continue
    set load_x [expr {$sum_x / $loads}]
    set load_y [expr {$sum_y / $loads}]
    set best {}
    foreach inst [dict_get_default $pool sg13g2_buf_4 {}] {
      lassign [inst_centre $inst] buffer_x buffer_y
      set near [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
      if {$near > [ord::microns_to_dbu $::buffer_reach_um]} continue
      # The buffer sits on the way, nearer the driver, so that the gate drives a stub and the buffer the wire
      set cost [expr {2 * $near + abs($buffer_x - $load_x) + abs($buffer_y - $load_y)}]
      if {$best eq {} || $cost < [lindex $best 0]} { set best [list $cost $inst $near] }
    }
    if {$best eq {}} {
      step [format "%s (%.0f um) left unbuffered: no free spare buffer within %.0f um of its driver" \
        [$net getName] $length $::buffer_reach_um]
      continue
    }
    set buffer [lindex $best 1]
    dict set pool sg13g2_buf_4 [lsearch -all -inline -not -exact [dict get $pool sg13g2_buf_4] $buffer]
    set head [odb::dbNet_create $block [$net getName]_head]
    rewire $driver $head
    rewire [$buffer findITerm A] $head
    rewire [$buffer findITerm X] $net
    step [format "%s (%.0f um, %.3f ns of estimated slack) driven by %s, %.1f um from its driver" [$net getName] \
      $length $slack [$buffer getName] [ord::dbu_to_microns [lindex $best 2]]]
    incr buffered
  }
  return $buffered
}

# Report the worst setup and hold slack at every register that the patch feeds
proc report_patch_timing {register_flops reconnect} {
  set pins {}
  dict for {name flop} $register_flops { lappend pins [get_pins [$flop getName]/D] }
  foreach change $reconnect {
    lassign $change name pin reference
    lappend pins [get_pins [[find_inst $name] getName]/$pin]
  }
  foreach pin $pins {
    step [format "patch endpoint %s: setup %.3f ns, hold %.3f ns" [get_full_name $pin] \
      [get_property $pin slack_max] [get_property $pin slack_min]]
  }
}

# Return the nets whose pins changed since the snapshot and that have two pins or more
# A net left with one pin loses its wire here, since nothing is to be routed on it.
proc changed_nets {block} {
  set names {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set pins {}
    foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
    if {[dict exists $::edit_pins $name] && [dict get $::edit_pins $name] eq [lsort $pins]} continue
    if {[llength $pins] + [llength [$net getBTerms]] < 2} {
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      continue
    }
    lappend names $name
  }
  return $names
}

# Return the tie nets of spare groups that keep their pins but whose pins' box covers a spare that the change takes:
# their held wires may run over that spare's pins, so they are routed again with the changed nets
proc covering_tie_nets {block changed} {
  set used_boxes {}
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    if {[string match sg13g2_tie* [[$inst getMaster] getName]] || ![spare_used $inst]} continue
    set box [$inst getBBox]
    lappend used_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set names {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {![string match spare_*_tie*_net $name] || [lsearch -exact $changed $name] >= 0} continue
    if {[llength [$net getITerms]] < 2 || [$net getWire] eq "NULL"} continue
    set x_low 1e12; set y_low 1e12; set x_high -1e12; set y_high -1e12
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      set x_low [expr {min($x_low, [$box xMin])}]
      set y_low [expr {min($y_low, [$box yMin])}]
      set x_high [expr {max($x_high, [$box xMax])}]
      set y_high [expr {max($y_high, [$box yMax])}]
    }
    foreach used $used_boxes {
      lassign $used ux_low uy_low ux_high uy_high
      if {$ux_low < $x_high && $ux_high > $x_low && $uy_low < $y_high && $uy_high > $y_low} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

# Return the new or changed nets that break the antenna rule
proc antenna_nets {report} {
  set names {}
  foreach name [changed_nets [ord::get_db_block]] {
    if {[check_antennas -net $name] > 0} { lappend names $name }
  }
  return $names
}

# Connect a free spare diode beside the net's load that lies farthest from the diodes that it already has
# The checker gives only a count for each net, so each round covers the next load in turn.
proc attach_diode {net pool_name} {
  upvar $pool_name pool
  set diodes {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
      lappend diodes [inst_centre [$iterm getInst]]
    } else {
      lappend loads [$iterm getInst]
    }
  }
  set target {}
  foreach load $loads {
    lassign [inst_centre $load] x y
    set nearest 1e12
    foreach point $diodes {
      set nearest [expr {min($nearest, abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y))}]
    }
    if {$target eq {} || $nearest > [lindex $target 0]} { set target [list $nearest $load] }
  }
  if {$target eq {}} { error "metal: [$net getName] has no load for a diode" }
  set load [lindex $target 1]
  lassign [inst_centre $load] x y
  set best {}
  foreach diode [dict_get_default $pool sg13g2_antennanp {}] {
    lassign [inst_centre $diode] diode_x diode_y
    set distance [expr {abs($diode_x - $x) + abs($diode_y - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} { set best [list $distance $diode] }
  }
  if {$best eq {}} { error "metal: no free spare diode for [$net getName]" }
  lassign $best distance diode
  dict set pool sg13g2_antennanp [lsearch -all -inline -not -exact [dict get $pool sg13g2_antennanp] $diode]
  rewire [$diode findITerm A] $net
  step [format "%s gets %s, %.1f um from %s" [$net getName] [$diode getName] [ord::dbu_to_microns $distance] \
    [$load getName]]
}

# Stop on any net of two pins or more that has no wire
proc check_unrouted {block} {
  set open {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend open [$net getName] }
  }
  if {[llength $open]} { error "metal: [llength $open] nets without wires: [lrange $open 0 9]" }
  step "every net of two pins or more has wires"
}

# Antenna diodes at the SRAM inputs
# check_antennas knows of an SRAM only the figures of its LEF, not the wires inside it, which take up to 41% of the
# technology LEF's ratio limit on an input. The kit's rule counts a driver's or a diode's diffusion only from the
# lowest metal that joins it to a gate, so a net whose route into an SRAM input climbs above the metal that joins
# its driver can break the rule in the GDS while check_antennas passes. Each SRAM input that logic drives gets an
# sg13g2_antennanp on its net beside its pin.
# Inputs held by a tie cell get none: the tie's own diffusion lies within 40 um of each of its pins (flow/ties.tcl),
# and no stage routes those nets again. The gates that an SRAM drives get none either: the SRAM's LEF gives each
# output its driver's diffusion on Metal2, the pin's layer, so check_antennas judges those nets whole.
# The procs need clock_lib.tcl (iterm_location) and, for the stage, edit_lib.tcl.

set ::macro_diode_master sg13g2_antennanp
# Reach of a diode from an SRAM pin (Manhattan, um)
# The 20 um halo has no rows, and where an SRAM's pins lie closest their diodes fill the rows below it. A diode
# protects each layer from the lowest metal that joins it to the gate up, so a farther diode leaves unprotected only
# the wire between it and the pin, which the kit's deck on the GDS judges (make antenna-gds).
set ::macro_pin_reach 100.0
# Pins of one net share a diode only where it starts within this distance of each, since legalization then moves it
set ::macro_pin_share 20.0
# Where a new diode starts before legalization: this far outside the SRAM's edge
set ::macro_pin_offset 4.0

# Tell whether an instance is a diode
proc is_diode {inst} {
  expr {[[$inst getMaster] getName] eq $::macro_diode_master}
}

# Tell whether a net is held by a tie cell
proc tie_driven {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^sg13g2_tie(hi|lo)$} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Return every SRAM input that needs a diode, as {net iterm x y reach start_x start_y}
# x and y give the pin in um; start_x and start_y the place outside the SRAM's edge where a new diode starts.
proc macro_diode_targets {block} {
  set targets {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set bottom [ord::dbu_to_microns [$box yMin]]
    set top [ord::dbu_to_microns [$box yMax]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || ![$iterm isInputSignal] || [tie_driven $net]} continue
      lassign [iterm_location $iterm] x y
      set start_y [expr {abs($y - $bottom) < abs($y - $top) ? $bottom - $::macro_pin_offset : $top + $::macro_pin_offset}]
      lappend targets [list $net $iterm $x $y $::macro_pin_reach $x $start_y]
    }
  }
  return $targets
}

# Return the Manhattan distance in um from a point to the nearest diode on a net, or -1 if it has none
proc nearest_diode {net x y} {
  set best -1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![is_diode $inst]} continue
    set box [$inst getBBox]
    set diode_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set diode_y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set distance [expr {abs($diode_x - $x) + abs($diode_y - $y)}]
    if {$best < 0 || $distance < $best} { set best $distance }
  }
  return $best
}

# Name of a pin for the log
proc diode_target_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Add a diode for each SRAM input that has none within reach, placed at its start point for legalization
# Returns the number of diodes added.
proc add_macro_diodes {block} {
  set master [[ord::get_db] findMaster $::macro_diode_master]
  set width [$master getWidth]
  set height [$master getHeight]
  set added 0
  set index 0
  foreach target [macro_diode_targets $block] {
    lassign $target net iterm x y reach start_x start_y
    set distance [nearest_diode $net $x $y]
    if {$distance >= 0 && $distance <= [expr {min($reach, $::macro_pin_share + $::macro_pin_offset)}]} continue
    while {[$block findInst macro_diode_$index] ne "NULL"} { incr index }
    set diode [odb::dbInst_create $block $master macro_diode_$index]
    $diode setLocation [expr {[ord::microns_to_dbu $start_x] - $width / 2}] \
      [expr {[ord::microns_to_dbu $start_y] - $height / 2}]
    $diode setPlacementStatus PLACED
    # A held net, such as an SRAM's own clock branch, takes the diode and stays held
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$diode findITerm A] connect $net
    $net setDoNotTouch $held
    incr added
  }
  return $added
}

# Return the SRAM inputs that have no diode within reach, one line each
proc macro_diode_faults {block} {
  set faults {}
  foreach target [macro_diode_targets $block] {
    lassign $target net iterm x y reach
    set distance [nearest_diode $net $x $y]
    if {$distance >= 0 && $distance <= $reach} continue
    set text [expr {$distance < 0 ? "no diode" : [format "nearest diode %.1f um" $distance]}]
    lappend faults [format "%s (net %s): %s, against %.0f um" [diode_target_name $iterm] [$net getName] $text $reach]
  }
  return $faults
}

# Report the SRAM inputs and diodes, and stop on any input without a diode within reach
proc check_macro_diodes {block} {
  set diodes 0
  foreach inst [$block getInsts] { if {[is_diode $inst]} { incr diodes } }
  set faults [macro_diode_faults $block]
  step "macro diodes: [llength [macro_diode_targets $block]] SRAM inputs that logic drives, $diodes diodes in all,\
    [llength $faults] inputs without a diode within reach"
  if {[llength $faults] > 0} {
    error "[llength $faults] SRAM inputs without a diode within reach, the first ones:\n[join [lrange $faults 0 19] \n]"
  }
}

# Antenna diodes at the SRAM inputs in a stage after the base's diode stage
# The base's diodes lie up to 60 um from their pins once legalized, so a later stage counts any diode within reach of
# a pin (100 um) and adds one only where a new buffer has parted a pin from every diode. New diodes start as in the
# base's stage, and pins of one net share a new one within the same 20 um. Needs diode_lib.tcl.

# Add a diode for each SRAM input with no diode within reach, and return the number added
proc add_missing_macro_diodes {block} {
  set master [[ord::get_db] findMaster $::macro_diode_master]
  set width [$master getWidth]
  set height [$master getHeight]
  set added {}
  set index 0
  foreach target [macro_diode_targets $block] {
    lassign $target net iterm x y reach start_x start_y
    # A diode placed before serves within reach, one added here, still at its start, within the sharing distance
    set served 0
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {![is_diode $inst]} continue
      set box [$inst getBBox]
      set distance [expr {abs([ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] - $x) +
                          abs([ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] - $y)}]
      set limit [expr {[lsearch -exact $added $inst] >= 0 ? $::macro_pin_share + $::macro_pin_offset : $reach}]
      if {$distance <= $limit} { set served 1 }
    }
    if {$served} continue
    while {[$block findInst macro_diode_$index] ne "NULL"} { incr index }
    set diode [odb::dbInst_create $block $master macro_diode_$index]
    $diode setLocation [expr {[ord::microns_to_dbu $start_x] - $width / 2}] \
      [expr {[ord::microns_to_dbu $start_y] - $height / 2}]
    $diode setPlacementStatus PLACED
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$diode findITerm A] connect $net
    $net setDoNotTouch $held
    lappend added $diode
  }
  return [llength $added]
}

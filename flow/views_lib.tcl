# Procedures shared by the timing views and their read-back

# Read the flow's constraints with ideal input drivers
# write_timing_model counts an input's driving cell into every arc from that pin, the clock pins' latency included,
# and the level above then counts its own driver again. A driving cell, once set, outlives set_drive, so the
# constraints' set_driving_cell is made a no-op while they are read.
proc read_constraints_ideal_inputs {} {
  rename ::sta::set_drive_cell_cmd ::sta::views_set_drive_cell_cmd
  proc ::sta::set_drive_cell_cmd {args} {}
  set status [catch read_constraints result options]
  rename ::sta::set_drive_cell_cmd {}
  rename ::sta::views_set_drive_cell_cmd ::sta::set_drive_cell_cmd
  if {$status} {
    return -options $options $result
  }
}

# Stop unless every input has a zero transition, that is no driving cell and no drive resistance
proc check_ideal_inputs {} {
  set driven {}
  foreach port [all_inputs] {
    foreach property {slew_max slew_min} {
      if {[get_property $port $property] != 0} {
        lappend driven [get_full_name $port]
        break
      }
    }
  }
  if {[llength $driven]} {
    error "views: [llength $driven] inputs have a driver's transition, the first [lindex $driven 0]"
  }
  puts "flow: every input has ideal drive ([llength [all_inputs]] inputs)"
}

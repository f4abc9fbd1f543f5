# Antenna diodes at the SRAMs on a revision's final database (make diode-check)
# Every SRAM input that logic drives has a diode on its net within 100 um of the pin (flow/diode_lib.tcl).
# DIODE_DAMAGE=unhook first takes every diode off the net of the first SRAM input that has one, to show that the
# check fails.
source flow/clock_lib.tcl
source flow/diode_lib.tcl
proc step {text} { puts "diode check: $text" }

set db $::env(DIODE_DB)
if {![file exists $db]} {
  puts "diode check: FAIL: no database $db"
  exit 1
}
read_db $db
set block [ord::get_db_block]

if {[info exists ::env(DIODE_DAMAGE)]} {
  if {$::env(DIODE_DAMAGE) ne "unhook"} {
    puts "diode check: FAIL: unknown damage $::env(DIODE_DAMAGE)"
    exit 1
  }
  set done 0
  foreach target [macro_diode_targets $block] {
    lassign $target net iterm x y reach
    if {![[[$iterm getInst] getMaster] isBlock]} continue
    foreach load [$net getITerms] {
      if {![is_diode [$load getInst]]} continue
      $load disconnect
      puts "diode check: damage unhook applied: [[$load getInst] getName] taken off [$net getName]"
      set done 1
    }
    if {$done} break
  }
  if {!$done} {
    puts "diode check: FAIL: no diode to take off"
    exit 1
  }
}

if {[catch {check_macro_diodes $block} message]} {
  puts "diode check: FAIL: [lindex [split $message \n] 0]"
  foreach line [lrange [split $message \n] 1 end] { puts "diode check:   $line" }
  exit 1
}
puts "diode check: PASS: $db"

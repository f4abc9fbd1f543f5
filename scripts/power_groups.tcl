# Power classes of a layout

proc say {text} {
  puts "power_groups: $text"
}

# Stop on anything that cannot be classified
proc unclassified {text} {
  puts "POWER ERROR: $text"
  exit 2
}

# Check the inputs
foreach name {POWER_DB POWER_SPEF POWER_WORK PLATFORM_DIR SRAM_DIR MACROS} {
  if {![info exists ::env($name)]} { unclassified "$name is not set" }
}
set database $::env(POWER_DB)
set spef $::env(POWER_SPEF)
set work $::env(POWER_WORK)
set clock_ports {clk clk_axi}
set libraries [list $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach master $::env(MACROS) { lappend libraries $::env(SRAM_DIR)/lib/${master}_typ_1p20V_25C.lib }
foreach file [list $database $spef {*}$libraries] {
  if {![file readable $file]} { unclassified "cannot read $file" }
}
file mkdir $work

# Load the layout at the typical corner
say "database $database"
read_db $database
foreach library $libraries { read_liberty $library }
say "parasitics $spef"
read_spef $spef
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set scene [sta::cmd_scene]

# Sort the masters by kind
# Liberty says which cells are buffers and inverters. A master without signal pins, or of a filler, tap or end cap
# type, carries no power. Antenna diodes carry none either, but count in the cell area.
set physical_types {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
set kinds [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $kinds $master]} continue
  set inputs 0
  set outputs 0
  set clock_inputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "INPUT"} { incr inputs }
    if {[$mterm getIoType] eq "OUTPUT"} { incr outputs }
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "CLOCK"} { incr clock_inputs }
  }
  if {[$master getType] in $physical_types || $inputs + $outputs == 0} {
    dict set kinds $master physical
    continue
  }
  if {[$master getType] eq "CORE_ANTENNACELL"} {
    dict set kinds $master antenna
    continue
  }
  if {[$master isBlock]} {
    dict set kinds $master macro
    continue
  }
  set cell [get_lib_cells -quiet */[$master getName]]
  if {$cell eq ""} { unclassified "no Liberty cell for [$master getName]" }
  if {[get_property $cell is_buffer]} {
    dict set kinds $master buffer
  } elseif {[get_property $cell is_inverter]} {
    dict set kinds $master inverter
  } elseif {$clock_inputs} {
    dict set kinds $master clocked
  } elseif {$inputs == 0 && $outputs == 1} {
    dict set kinds $master tie
  } else {
    dict set kinds $master logic
  }
}

proc kind {inst} {
  return [dict get $::kinds [$inst getMaster]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

proc loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

proc is_clock_pin {iterm} {
  return [expr {[[$iterm getMTerm] getSigType] eq "CLOCK"}]
}

# Return whether a net reaches a clock pin through buffers and inverters
proc reaches_clock_pin {net} {
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    if {[dict exists $seen $current]} continue
    dict set seen $current 1
    foreach iterm [loads $current] {
      if {[is_clock_pin $iterm]} { return 1 }
      if {[kind [$iterm getInst]] in {buffer inverter}} {
        set next [output_net [$iterm getInst]]
        if {$next ne "NULL"} { lappend nets $next }
      }
    }
  }
  return 0
}

# Trace the clock network from the clock ports
# Buffers and inverters pass the clock on. A cell entered at its clock pin passes it on only when its output reaches
# another clock pin, which makes it a clock gate. Every other load is a sink. Each net and cell keeps whether it lies
# behind a clock gate.
set clock_cells [dict create]
set clock_nets [dict create]
set gated [dict create]
set sinks [dict create]
set queue {}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { unclassified "no net on the clock port $port" }
  lappend queue [list [$bterm getNet] 0]
}
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net behind_gate
  if {[dict exists $clock_nets $net]} continue
  dict set clock_nets $net 1
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    set kind [kind $inst]
    set next NULL
    if {$kind in {buffer inverter}} {
      set next [list [output_net $inst] $behind_gate]
      dict set clock_cells $inst $kind
    } elseif {$kind eq "clocked" && [is_clock_pin $iterm]} {
      set output [output_net $inst]
      if {$output ne "NULL" && [reaches_clock_pin $output]} {
        set next [list $output 1]
        dict set clock_cells $inst gate
      } else {
        dict incr sinks [expr {$behind_gate ? "register behind a clock gate" : "register"}]
      }
    } elseif {$kind eq "macro"} {
      dict incr sinks "macro [[$iterm getMTerm] getName]"
    } else {
      dict incr sinks "other [[$inst getMaster] getName]/[[$iterm getMTerm] getName]"
    }
    dict set gated $inst $behind_gate
    if {$next ne "NULL" && [lindex $next 0] ne "NULL"} { lappend queue $next }
  }
}
say "[dict size $clock_nets] clock nets, [dict size $clock_cells] clock cells"
dict for {sink count} $sinks { say "clock sink $sink: $count" }

# Check the trace against the nets marked as clocks
set marked 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![dict exists $clock_nets $net]} {
    incr marked
    say "clock net not reached from a clock port: [$net getName]"
  }
}

# Return whether a buffer's input net comes from an input port, or its output net goes to an output port
proc on_port {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} continue
    foreach bterm [[$iterm getNet] getBTerms] {
      if {[$iterm isInputSignal] && [$bterm getIoType] eq "INPUT"} { return 1 }
      if {[$iterm isOutputSignal] && [$bterm getIoType] eq "OUTPUT"} { return 1 }
    }
  }
  return 0
}

# Classify every instance
# The resizer names its buffers by the repair that made them. Its hold buffers are hold*, and fanout*, wire*,
# rebuffer*, split*, load_slew*, max_length* and clone* come from electrical and setup repair, as do the ECO
# rounds' eco_drive* buffers. The port buffers
# keep the names that buffer_ports and the placement script gave them, because hold repair can put a hold
# buffer between a port and its buffer.
set hold_pattern {^hold[0-9]+$}
set port_pattern {^(input|output|test_mode_input)[0-9]*$}
set repair_pattern {^(fanout|wire|rebuffer|split|load_slew|max_length|clone|gate_clone|eco_drive)[0-9]+$}
set port_buffers_off_port 0
set logic_buffers 0
set table [open $work/classes.tsv w]
puts $table "instance\tclass\tmaster\tarea_um2"
set counts [dict create]
set classes [dict create]
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set kind [kind $inst]
  if {$kind ne "physical" && ![$inst isPlaced]} {
    incr unplaced
    say "not placed: $name"
  }
  if {$kind in {physical antenna}} {
    set class $kind
  } elseif {$kind eq "macro"} {
    set class sram
  } elseif {[dict exists $clock_cells $inst]} {
    if {[dict get $clock_cells $inst] eq "gate"} {
      set class clock_gate
    } elseif {[regexp {_delay[0-9]+$} $name]} {
      set class clock_delay
    } elseif {[regexp {^clk_(root|spine_|tap_|gates_|sram)} $name]} {
      set class clock_trunk
    } else {
      set class clock_tree
    }
  } elseif {$kind eq "clocked"} {
    set class register
  } elseif {$kind eq "tie"} {
    set class tie
  } elseif {$kind eq "buffer" && [regexp $hold_pattern $name]} {
    set class hold_buffer
  } elseif {$kind eq "buffer" && [regexp $port_pattern $name]} {
    set class port_buffer
    if {![on_port $inst]} { incr port_buffers_off_port }
  } elseif {$kind eq "buffer" && [regexp $repair_pattern $name]} {
    set class repair_buffer
  } else {
    set class logic
    if {$kind eq "buffer"} {
      incr logic_buffers
      say "buffer without a repair name counted as logic: $name"
    }
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  puts $table [join [list $name $class [$master getName] [format %.4f $area]] \t]
  dict incr counts $class
  dict set classes $inst $class
}
close $table
dict for {class count} $counts { say [format "%-14s %6d" $class $count] }
say "$port_buffers_off_port port buffers reach their port through another cell"
say "$logic_buffers buffers without a repair name counted as logic"
if {$unplaced} { unclassified "$unplaced instances are not placed" }
if {$marked} { unclassified "$marked nets marked CLOCK are not reached from $clock_ports" }
foreach class {register clock_tree} {
  if {![dict exists $counts $class]} { unclassified "no instance of class $class" }
}

# Map the database nets to the timer's
set timer_nets [dict create]
foreach net [get_nets *] {
  dict set timer_nets [[sta::sta_to_db_net $net] getName] $net
}

# Refuse a clock or tie net without parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  unclassified "unreadable parasitic annotation report"
}
set unannotated_pins {}
foreach line [split $annotation "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> name]} { lappend unannotated_pins $name }
}
say "$unannotated drivers without parasitics"

# Write the loads of the clock cells and tie cells
# The load is the sum of the input pin capacitances and the extracted wire capacitance, at the typical corner.
set table [open $work/loads.tsv w]
puts $table "instance\tclass\tmaster\tgated\tfanout\tregister_clock_pins\tpin_cap_ff\twire_cap_ff"
set written 0
set tie_loads [dict create]
foreach inst [$block getInsts] {
  set kind [kind $inst]
  if {![dict exists $clock_cells $inst] && $kind ne "tie"} continue
  set net [output_net $inst]
  if {$net eq "NULL"} { unclassified "[$inst getName] drives no net" }
  set fanout [expr {[llength [loads $net]] + [llength [$net getBTerms]]}]
  set register_pins 0
  foreach iterm [loads $net] {
    if {[is_clock_pin $iterm] && [kind [$iterm getInst]] eq "clocked" && ![dict exists $clock_cells [$iterm getInst]]} {
      incr register_pins
    }
    if {$kind eq "tie"} {
      set load_class [dict get $classes [$iterm getInst]]
      set pin [regsub {\[[0-9]+\]$} [[$iterm getMTerm] getName] {}]
      dict incr tie_loads "[[$inst getMaster] getName] to $load_class $pin"
    }
  }
  set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
  set driver "[$inst getName]/[[$output getMTerm] getName]"
  if {$driver in $unannotated_pins && [llength [loads $net]]} { unclassified "no parasitics on [$net getName]" }
  if {![dict exists $timer_nets [$net getName]]} { unclassified "the timer has no net [$net getName]" }
  set timer_net [dict get $timer_nets [$net getName]]
  set pin_cap [expr {[$timer_net pin_capacitance $scene max] * 1e15}]
  set wire_cap [expr {[$timer_net wire_capacitance $scene max] * 1e15}]
  set behind_gate [expr {[dict exists $gated $inst] ? [dict get $gated $inst] : 0}]
  puts $table [join [list [$inst getName] [dict get $classes $inst] [[$inst getMaster] getName] $behind_gate $fanout \
    $register_pins [format %.3f $pin_cap] [format %.3f $wire_cap]] \t]
  incr written
}
close $table
say "$written clock and tie drivers written to $work/loads.tsv"
foreach {load count} [lsort -stride 2 -index 1 -integer -decreasing $tie_loads] { say "tie load: $count $load" }
say "done"

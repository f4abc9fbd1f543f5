# Procedures of the spare and metal-only stages

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "spares: no master $name" }
  return $master
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_clock_gate {inst} {
  string match sg13g2_*lgcp* [[$inst getMaster] getName]
}

proc is_register {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && [$master findMTerm CLK] ne "NULL" && ![is_clock_gate $inst]}
}

proc tie_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "spares: [$inst getName] has no output"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Follow a clock net up through buffers and inverters to its port, and tell whether a clock gate lies on the way
proc clock_source {net} {
  set gated 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} { return [list [[lindex $bterms 0] getName] $gated] }
    set driver [net_driver $net]
    if {$driver eq "NULL"} { return [list none $gated] }
    set inst [$driver getInst]
    if {[is_clock_gate $inst]} {
      set gated 1
      set input [$inst findITerm CLK]
    } else {
      set input {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend input $iterm }
      }
      if {[llength $input] != 1} { return [list none $gated] }
    }
    set net [$input getNet]
  }
  return [list none $gated]
}

# Write one line for each clock leaf: its clock, gating, sinks, the worst slack of its registers and its driver
# A leaf is a net that clocks registers only. The load and the driver's input slew at the slow corner give the
# siting the point at which to read the leaf buffer's delay per fF.
proc write_leaves {block channel} {
  set leaves 0
  foreach net [$block getNets] {
    set sinks {}
    set other 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_register $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks $inst
      } else {
        incr other
      }
    }
    if {![llength $sinks] || $other} continue
    set driver [net_driver $net]
    if {$driver eq "NULL"} continue
    lassign [clock_source $net] clock gated
    set setup 1e9
    set hold 1e9
    set places {}
    foreach inst $sinks {
      foreach pin_name {D Q} {
        if {[$inst findITerm $pin_name] eq "NULL"} continue
        set pin [get_pins [$inst getName]/$pin_name]
        set setup [expr {min($setup, [get_property $pin slack_max])}]
        if {$pin_name eq "D"} { set hold [expr {min($hold, [get_property $pin slack_min])}] }
      }
      lappend places {*}[inst_centre $inst]
    }
    set driver_inst [$driver getInst]
    set input_slew 0.0
    foreach iterm [$driver_inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input_slew [get_property [get_pins [$driver_inst getName]/[[$iterm getMTerm] getName]] slew_max]
      }
    }
    set load [net_load_slow [$net getName]]
    puts $channel [list leaf [$net getName] $clock $gated [llength $sinks] $setup $hold \
      [[$driver_inst getMaster] getName] $input_slew $load {*}[inst_centre $driver_inst] $places]
    incr leaves
  }
  step "$leaves clock leaves written"
}

# Total capacitance of a net at the slow corner, in pF
proc net_load_slow {name} {
  sta::redirect_string_begin
  report_net -corner slow -digits 5 $name
  set text [sta::redirect_string_end]
  if {![regexp {Total capacitance: ([0-9.eE+-]+)-([0-9.eE+-]+)} $text -> low high]} {
    error "spares: no total capacitance for $name"
  }
  return $high
}

# Return a patch reference in one spelling, whatever the braces of the patch file
proc reference_key {reference} {
  return [list [lindex $reference 0] [lindex $reference 1]]
}

# Write one line for each release net that the patch reads: its driver's latest arrival and worst setup slack, its
# place, and the clock of each register that it reaches through the patch; then each clock's period
proc write_patch_inputs {block channel} {
  set loads [dict create]
  foreach cell $::patch_cells {
    lassign $cell master connections output_pin output_net
    foreach {pin reference} $connections { dict lappend loads [reference_key $reference] [list new $output_net] }
  }
  set ends [dict create]
  foreach register $::patch_registers {
    lassign $register name clock q_net d_reference
    dict lappend ends [reference_key $d_reference] [list $clock [string map {[ \\[ ] \\]} $name]]
  }
  foreach change $::patch_reconnect {
    lassign $change name pin reference
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    lassign [clock_source [[$inst findITerm CLK] getNet]] clock gated
    dict lappend ends [reference_key $reference] [list $clock [$inst getName]]
  }
  set inputs 0
  foreach reference [dict keys $loads] {
    lassign $reference kind name
    if {$kind ne "net"} continue
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    if {$net eq "NULL"} { set net [$block findNet $name] }
    if {$net eq "NULL"} { error "spares: the patch reads $name, which the database does not hold" }
    set reached {}
    set pending [list [reference_key $reference]]
    set seen [dict create]
    while {[llength $pending]} {
      set item [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if {[dict exists $seen $item]} continue
      dict set seen $item 1
      if {[dict exists $ends $item]} { lappend reached {*}[dict get $ends $item] }
      if {[dict exists $loads $item]} { lappend pending {*}[dict get $loads $item] }
    }
    set driver [net_driver $net]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set pin [get_pins [$inst getName]/[[$driver getMTerm] getName]]
      set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
      set slack [get_property $pin slack_max]
      set place [inst_centre $inst]
    } else {
      set bterm [lindex [$net getBTerms] 0]
      lassign [$bterm getFirstPinLocation] found x y
      set arrival 0.0
      set slack [get_property [get_ports [$bterm getName]] slack_max]
      set place [list $x $y]
    }
    if {![string is double -strict $slack]} { error "spares: no setup slack at the driver of [$net getName]: $slack" }
    puts $channel [list input [$net getName] $arrival $slack {*}$place $reached]
    incr inputs
  }
  foreach clock [all_clocks] {
    puts $channel [list period [get_property $clock name] [get_property $clock period]]
  }
  step "$inputs patch inputs written"
}

# Route the named nets in a session of their own, with every other wire held, and copy their wires back
proc route_held {names label} {
  global flow_dir
  set def_file $flow_dir/${label}_held.def
  set list_file $flow_dir/${label}_held.nets
  set wire_file $flow_dir/${label}_wires.tcl
  write_hold_inputs $names $def_file $list_file
  set log $flow_dir/logs/${label}_hold.log
  if {[catch {exec env HOLD_DEF=$def_file HOLD_NETS=$list_file HOLD_WIRES=$wire_file HOLD_REPORT=$label \
      openroad -no_init -no_splash -threads $::env(SPARE_THREADS) -exit flow/hold_route.tcl > $log 2>@1} message]} {
    error "spares: the hold session failed, see $log: $message"
  }
  set file [open $log]
  foreach line [split [read $file] \n] {
    if {[string match "hold:*" $line]} { puts $line }
  }
  close $file
  set routed [replay_wires $wire_file]
  if {$routed != [llength $names]} { error "spares: [llength $names] nets sent to routing, $routed came back" }
  step "$routed nets routed with every other wire held"
}


# Write one line for each cell on a path with less setup slack than the bound: its box and output nets
# The siting keeps spares and their tie wires clear of them, since a tie wire beside a near-critical net adds its
# coupling to that path.
proc write_critical {block channel bound} {
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill* [$master getName]]} continue
    set worst 1e9
    set nets {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set worst [expr {min($worst, [get_property $pin slack_max])}]
      lappend nets [[$iterm getNet] getName]
    }
    if {$worst >= $bound} continue
    set box [$inst getBBox]
    puts $channel [list critical [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $nets]
    incr cells
  }
  step "$cells cells on paths under $bound ns of setup slack written"
}

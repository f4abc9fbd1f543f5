# Clock trims of a repair round, read on the extracted wires
# The clock stage aims the AXI balance and the SRAM leads on placement estimates, whose error against the extraction
# differs by corner and by branch. Each repair round reads the arrivals on its extraction and resizes the last
# buffers ahead of clk_axi's tree and of each SRAM clock pin. A size change keeps the cells' places and the wires, so
# the extracted parasitics stand while the sizes are tried. Both corners are loaded: the latest arrival of a clock
# pin is the slow corner's and the earliest is the fast corner's.

set ::trim_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

proc mean_property {pins property} {
  set total 0.0
  foreach pin $pins { set total [expr {$total + [get_property $pin $property]}] }
  return [expr {$total / max(1, [llength $pins])}]
}

# Buffers of the delay chain from a clock port to the root of its tree, port side first
# An antenna diode that the router's repair put on a net of the chain is not a load of the clock.
proc port_delay_chain {block port} {
  set chain {}
  set net [[$block findBTerm $port] getNet]
  while 1 {
    set loads [lsearch -all -inline -not -glob [lmap load [clock_loads $net] {
      list [[[$load getInst] getMaster] getName] $load}] {sg13g2_antenna*}]
    if {[llength $loads] != 1} break
    set loads [list [lindex $loads 0 1]]
    set inst [[lindex $loads 0] getInst]
    if {![regexp {_delay[0-9]+$} [$inst getName]]} break
    lappend chain $inst
    set net [[$inst findITerm X] getNet]
  }
  return $chain
}

# Try each size on each of a list of buffers in turn, and keep the size that gives the least error
# The error is a command evaluated after each change. A size wins only by 2 ps or more.
proc trim_by_size {insts sizes error_command stop} {
  set db [ord::get_db]
  foreach inst $insts {
    set best_master [$inst getMaster]
    set best_error [uplevel #0 $error_command]
    foreach name $sizes {
      if {$name eq [$best_master getName]} continue
      $inst swapMaster [$db findMaster $name]
      set error [uplevel #0 $error_command]
      if {$error < $best_error - 0.002} {
        set best_error $error
        set best_master [$inst getMaster]
      }
    }
    $inst swapMaster $best_master
    step [format "  %-48s as %-13s error %.3f ns" [$inst getName] [$best_master getName] $best_error]
    if {$best_error < $stop} break
  }
  return $best_error
}

# Offsets of the clk_axi registers' mean arrival after clk's, at the slow and fast corners
proc axi_offsets {} {
  list [expr {[mean_property $::trim_axi_pins arrival_max_rise] - $::trim_clk_slow}] \
    [expr {[mean_property $::trim_axi_pins arrival_min_rise] - $::trim_clk_fast}]
}

proc axi_error {} {
  lassign [axi_offsets] slow fast
  return [expr {max(abs($slow), abs($fast))}]
}

# Balance clk_axi to clk at both corners, by the sizes of its chain's buffers, root side first
proc trim_axi_balance {block} {
  set ::trim_clk_pins [clock_registers [[$block findBTerm clk] getNet]]
  set ::trim_axi_pins [clock_registers [[$block findBTerm clk_axi] getNet]]
  set ::trim_clk_slow [mean_property $::trim_clk_pins arrival_max_rise]
  set ::trim_clk_fast [mean_property $::trim_clk_pins arrival_min_rise]
  set chain [port_delay_chain $block clk_axi]
  if {![llength $chain]} { error "clk_axi has no delay chain ahead of its tree" }
  lassign [axi_offsets] slow fast
  step [format "clk_axi after clk: %+.3f ns slow, %+.3f ns fast, over %d clk and %d clk_axi registers; chain of %d" \
    $slow $fast [llength $::trim_clk_pins] [llength $::trim_axi_pins] [llength $chain]]
  trim_by_size [lrange [lreverse $chain] 0 5] {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} axi_error 0.01
  lassign [axi_offsets] slow fast
  step [format "clk_axi after clk: %+.3f ns slow, %+.3f ns fast" $slow $fast]
}

# Lead of one SRAM clock pin on the clk registers' mean, at the slow corner, off its target
proc sram_lead_error {} {
  set lead [expr {$::trim_clk_slow - [get_property $::trim_sram_pin arrival_max_rise]}]
  return [expr {abs($lead - $::trim_lead_target)}]
}

# Bring each SRAM clock pin to the designed lead at the slow corner, by the sizes of its own buffer and of the two
# delay buffers ahead of it, and by one more delay buffer where sizes are not enough
# Pairs of a name pattern and a target in overrides set the target of the matching SRAMs.
proc trim_sram_leads {block target {overrides {}}} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set ::trim_lead_target $target
    foreach {pattern value} $overrides {
      if {[string match $pattern [$inst getName]]} { set ::trim_lead_target $value }
    }
    set iterm [$inst findITerm A_CLK]
    if {$iterm eq "NULL"} { error "[$inst getName] has no A_CLK pin" }
    set ::trim_sram_pin [get_pins [iterm_pin_name $iterm]]
    set local [[[$iterm getNet] getFirstOutput] getInst]
    set buffers [list $local]
    for {set index 0} {$index < 2} {incr index} {
      set ahead [[[[lindex $buffers end] findITerm A] getNet] getFirstOutput]
      if {$ahead eq "NULL" || ![regexp {_delay[0-9]+$} [[$ahead getInst] getName]]} break
      lappend buffers [$ahead getInst]
    }
    set before [expr {$::trim_clk_slow - [get_property $::trim_sram_pin arrival_max_rise]}]
    set error [trim_by_size $buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} sram_lead_error 0.01]
    # The pin's load is small, so sizes move it by 0.02 ns or so. A lead still far over gets one more delay buffer,
    # about 0.13 ns, and the sizes are tried again. Its new net has no parasitics, and is a few um long.
    set late [expr {$::trim_clk_slow - [get_property $::trim_sram_pin arrival_max_rise] - $::trim_lead_target}]
    if {$error > 0.06 && $late > 0} {
      # Lift the clock stage's dont-touch off the branch net for the edit, and put it on both halves again
      set branch [[$local findITerm A] getNet]
      set held [$branch isDoNotTouch]
      $branch setDoNotTouch 0
      add_delay_buffer $block $local sg13g2_buf_4
      $branch setDoNotTouch $held
      [[$local findITerm A] getNet] setDoNotTouch $held
      set ahead [[[$local findITerm A] getNet] getFirstOutput]
      trim_by_size [list $local [$ahead getInst]] {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
        sram_lead_error 0.01
    }
    set after [expr {$::trim_clk_slow - [get_property $::trim_sram_pin arrival_max_rise]}]
    step [format "%-44s lead %.3f ns, was %.3f ns, target %.2f ns" [$inst getName] $after $before $::trim_lead_target]
  }
}

# Buffer the SRAM inputs whose slew is over a limit, beside the pins
# The macros' Liberty limit on an input is 0.595 ns at the slow corner. An address net that runs from one channel
# to the macro pair across the next channel reached 1.14 ns, and repair_design, which sizes new nets on wire load
# models, left it. Each such net gets a buffer in front of its macro pins, placed outside the macro edge at the
# pins' centre, so that the long wire ends at a cell input, whose limit is the design's 1.5 ns. The repair stage
# takes inputs over 0.55 ns, which leaves the limit a margin for the estimate of each new net.
proc buffer_macro_inputs {block limit master} {
  set nets [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[[$iterm getNet] getSigType] in {CLOCK POWER GROUND}} continue
      set slew [get_property [get_pins [iterm_pin_name $iterm]] slew_max]
      if {$slew > $limit} { dict lappend nets [[$iterm getNet] getName] [list $iterm $slew] }
    }
  }
  set count 0
  dict for {name loads} $nets {
    # The point outside each pin's macro edge, 4 um off it
    set points {}
    set pins {}
    set text {}
    foreach load $loads {
      lassign $load iterm slew
      lassign [iterm_location $iterm] x y
      set box [[$iterm getInst] getBBox]
      set bottom [ord::dbu_to_microns [$box yMin]]
      set top [ord::dbu_to_microns [$box yMax]]
      set y [expr {abs($y - $bottom) < abs($y - $top) ? $bottom - 4.0 : $top + 4.0}]
      lappend points [list $x $y]
      lappend pins [get_pins [iterm_pin_name $iterm]]
      lappend text [format "%s %.3f" [iterm_pin_name $iterm] $slew]
    }
    set x 0.0
    set y 0.0
    foreach point $points { set x [expr {$x + [lindex $point 0]}]; set y [expr {$y + [lindex $point 1]}] }
    set x [expr {$x / [llength $points]}]
    set y [expr {$y / [llength $points]}]
    set buffer macro_input_buffer_$count
    insert_buffer -buffer_cell $master -net [get_nets $name] -load_pins $pins -location [list $x $y] \
      -buffer_name $buffer -net_name ${buffer}_out
    step [format "%s at (%.1f, %.1f) for %s" $buffer $x $y [join $text ", "]]
    incr count
  }
  return $count
}

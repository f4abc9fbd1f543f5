# Clock trees of the rxba block, matched by construction
source flow/setup.tcl

load_design place
read_constraints
set_routing
source flow/outline.tcl
source flow/clock_lib.tcl
source flow/clock_tree_lib.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set delay_buffer sg13g2_buf_4
# One buffer of the AXI delay chain with its wire, at the slow corner
set ::buffer_delay 0.13

step "SRAM clock pins"
# Take the SRAM clock pins off the core clock. They hang on the built tree at the point that gives their lead.
set clock_net [[$block findBTerm clk] getNet]
set sram_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend sram_pins $iterm
    $iterm disconnect
  }
}
step "[llength $sram_pins] SRAM clock pins"

step "clock trees"
# One H-tree from each clock port over all its registers and clock gates
# The builder clusters at most 8 registers under a leaf buffer, since the kit's fanout limit of 8 binds clock nets
# too, and with -balance_levels it builds the trees behind the clock gates first and gives every path from the port
# the same number of levels. Buffers stay off the macros, and one stands at least every 300 um of wire.
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -tree_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_4 -sink_clustering_enable -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 -balance_levels -obstruction_aware -distance_between_buffers 300 \
  -dont_use_dummy_load
# Repeat clock wires longer than 500 um
# At 800 um one branch of a gated tree drove four registers 650 um away, whose pins reached 158.6 ps of slew at the
# typical corner against sign-off's 150 ps (runs/route_6.rst).
repair_clock_nets -max_wire_length 500
step "[split_clock_fanout $block 8] clock buffers split to a fanout of 8"

# Drive the core tree's roots from one buffer beside the clk pin
# The builder hangs its roots straight on the port, which then carries about 0.19 pF of wire to them.
set port_loads [clock_loads $clock_net]
lassign [iterm_location [lindex $port_loads 0]] x y
foreach bpin [[$block findBTerm clk] getBPins] {
  set box [$bpin getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set root_net [new_clock_buffer $block clk_root sg13g2_buf_16 $clock_net $x [expr {$y - 10.0}]]
foreach iterm $port_loads {
  $iterm disconnect
  $iterm connect $root_net
}
detailed_placement
estimate_parasitics -placement
step "tree as built: [clock_buffer_summary $block]"

# Time the clocks as built
# Parasitics come first, so that the port budgets take the register nearest the mean latency.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set core_registers [clock_registers $clock_net]
set register_mean [mean_arrival $core_registers]
lassign [arrival_range $core_registers] earliest latest
step [format "clk: %d registers, mean latency %.3f ns, %.3f to %.3f ns, worst slew %.3f ns" \
  [llength $core_registers] $register_mean $earliest $latest [worst_clock_slew $core_registers]]
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    set pins [clock_registers [[$inst findITerm GCLK] getNet]]
    step [format "  %-60s mean %.3f ns, %4d registers" [$inst getName] [mean_arrival $pins] [llength $pins]]
  }
}

step "SRAM clock lead"
# Feed the SRAM clock pins through one driver in the passage beside each channel and one buffer beside each pin, since
# the channels between the bitmap macros hold no ungated register whose tree could feed them. Each channel's driver
# then hangs on the ungated tree net near it whose arrival gives the lead.
# The target is 0.05 ns over the designed 0.50 ns, since the repair stage can delay an early pin on the extraction but
# not advance a late one. Every size below is judged on a new estimate of the wires (resize_estimated): judged on
# the estimate from before the swap, as up to route_6, the leads read up to 0.29 ns longer than a new session read
# on the saved database, and came out 0.38 to 0.47 ns after repair (runs/cts_5.rst).
set lead_target 0.55
set passage_center [expr {$core_x + $passage_x}]
set channel_y [dict create \
  c [expr {$core_y + ([lindex $row_y 4] + $macro_height + [lindex $row_y 5]) / 2.0}] \
  a [expr {$core_y + ([lindex $row_y 2] + $macro_height + [lindex $row_y 3]) / 2.0}] \
  b [expr {$core_y + ([lindex $row_y 0] + $macro_height + [lindex $row_y 1]) / 2.0}]]
set channel_nets [dict create]
set channel_buffers [dict create]
foreach iterm $sram_pins {
  lassign [iterm_location $iterm] x y
  set channel ""
  dict for {name cy} $channel_y {
    if {$channel eq "" || abs($y - $cy) < abs($y - [dict get $channel_y $channel])} { set channel $name }
  }
  if {![dict exists $channel_nets $channel]} {
    dict set channel_nets $channel [new_clock_buffer $block clk_sram_channel_$channel sg13g2_buf_16 $root_net \
      [expr {$passage_center - 20.0}] [dict get $channel_y $channel]]
  }
  set inst [$iterm getInst]
  set local [new_clock_buffer $block clk_sram_[string map {. _} [$inst getName]] sg13g2_buf_8 \
    [dict get $channel_nets $channel] $x $y]
  $iterm connect $local
  dict lappend channel_buffers $channel [[$local getFirstOutput] getInst]
}
detailed_placement
estimate_parasitics -placement

# Move each channel's driver onto the ungated net near it whose arrival gives the lead
# Each round reads the delay from the driver's input to its pins where the driver hangs, and stops when no driver
# moves. A net takes one driver at most.
for {set round 0} {$round < 4} {incr round} {
  set moves {}
  set taken {}
  dict for {channel net} $channel_nets {
    lappend taken [[[[[$net getFirstOutput] getInst] findITerm A] getNet] getName]
  }
  dict for {channel net} $channel_nets {
    set driver [[$net getFirstOutput] getInst]
    set current [[$driver findITerm A] getNet]
    set total 0.0
    foreach buffer [dict get $channel_buffers $channel] {
      set pin [get_pins [iterm_pin_name [lindex [clock_loads [[$buffer findITerm X] getNet]] 0]]]
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    set delay [expr {$total / [llength [dict get $channel_buffers $channel]] - \
      [get_property [get_pins [$driver getName]/A] arrival_max_rise]}]
    set target [expr {$register_mean - $lead_target - $delay}]
    set best ""
    foreach point [tree_points_near $block [expr {$passage_center - 20.0}] [dict get $channel_y $channel] 500.0] {
      lassign $point candidate arrival distance
      if {[string match clk_sram* [$candidate getName]]} continue
      if {$candidate ne $current && ([llength [clock_loads $candidate]] > 7 || [$candidate getName] in $taken)} continue
      set score [expr {abs($arrival - $target) + $distance * 3e-4}]
      if {$best eq "" || $score < [lindex $best 1]} { set best [list $candidate $score $arrival $distance] }
    }
    if {$best eq ""} { error "no ungated clock net near channel $channel" }
    step [format "round %d, channel %s: %.3f ns from driver to pins, best net %s at %.3f ns, %.0f um away, target %.3f ns" \
      $round $channel $delay [[lindex $best 0] getName] [lindex $best 2] [lindex $best 3] $target]
    if {[lindex $best 0] ne $current} {
      lappend moves $driver [lindex $best 0]
      lappend taken [[lindex $best 0] getName]
    }
  }
  if {![llength $moves]} break
  foreach {driver net} $moves {
    set input [$driver findITerm A]
    $input disconnect
    $input connect $net
  }
  detailed_placement
  estimate_parasitics -placement
}
set sram_buffers [concat {*}[dict values $channel_buffers]]

# Size each channel's driver to the mean lead of its pins nearest the target
# The tree's nets come about 0.15 ns apart, so the net alone leaves up to half that off.
dict for {channel net} $channel_nets {
  set driver [[$net getFirstOutput] getInst]
  set pins {}
  foreach buffer [dict get $channel_buffers $channel] {
    lappend pins [get_pins [iterm_pin_name [lindex [clock_loads [[$buffer findITerm X] getNet]] 0]]]
  }
  set best_master [$driver getMaster]
  set best_error 1e9
  foreach name {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
    resize_estimated $driver $name
    set error [expr {abs($register_mean - [mean_arrival $pins] - $lead_target)}]
    if {$error < $best_error} {
      set best_error $error
      set best_master [$driver getMaster]
    }
  }
  resize_estimated $driver [$best_master getName]
  step [format "channel %s driver as %s: mean lead %.3f ns" $channel [$best_master getName] \
    [expr {$register_mean - [mean_arrival $pins]}]]
}
detailed_placement
estimate_parasitics -placement

# Size each pin's buffer to the lead nearest the target
foreach buffer $sram_buffers {
  set pin [get_pins [iterm_pin_name [lindex [clock_loads [[$buffer findITerm X] getNet]] 0]]]
  set best_master [$buffer getMaster]
  set best_error 1e9
  foreach name {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} {
    resize_estimated $buffer $name
    set error [expr {abs($register_mean - [get_property $pin arrival_max_rise] - $lead_target)}]
    if {$error < $best_error} {
      set best_error $error
      set best_master [$buffer getMaster]
    }
  }
  resize_estimated $buffer [$best_master getName]
  step [format "  %-48s lead %.3f ns as %s" [get_full_name $pin] \
    [expr {$register_mean - [get_property $pin arrival_max_rise]}] [$best_master getName]]
}
detailed_placement
estimate_parasitics -placement

# Keep repair off the branch, whose long nets it would otherwise buffer and delay
set branch_nets {}
dict for {channel net} $channel_nets { lappend branch_nets [$net getName] }
foreach buffer $sram_buffers { lappend branch_nets [[[$buffer findITerm X] getNet] getName] }
set_dont_touch [get_nets $branch_nets]

step "AXI clock balance"
# Delay the AXI clock to the mean register latency of the core clock: first by whole buffers of the delay chain, to
# within one buffer's delay, then by the sizes of the chain's last buffers. The AXI port has its own root, so this
# is the one delay chain of the clock network. The AXI delay is mostly cells and the core tree's partly wire, so the
# two move apart between corners and against the estimate. On route_6's clock stage a new session's estimate put
# clk_axi 0.164 ns behind clk at the slow corner, and the extraction of its routes 0.108 ns behind at the slow corner
# and 0.007 ns at the fast one (runs/cts_5.rst). The estimate therefore aims it 0.10 ns behind clk, which centres
# the two corners on the extraction, and the repair stage trims it again there.
set axi_lead -0.10
set axi_net [[$block findBTerm clk_axi] getNet]
set axi_registers [clock_registers $axi_net]
set axi_root [[lindex [clock_loads $axi_net] 0] getInst]
if {![string match sg13g2_buf_* [[$axi_root getMaster] getName]]} { error "clk_axi drives [$axi_root getName], not a tree" }
proc axi_offset {} {
  return [expr {$::register_mean - [mean_arrival $::axi_registers]}]
}
for {set round 0} {$round < 30} {incr round} {
  set offset [axi_offset]
  step [format "round %d: clk_axi %.3f ns ahead of clk" $round $offset]
  if {$offset < $axi_lead + $::buffer_delay} break
  add_delay_buffers $block $axi_root $delay_buffer [expr {$offset - $axi_lead}]
  detailed_placement
  estimate_parasitics -placement
}
# Resize the chain's buffers nearest the root, one at a time, each size on a new estimate
set chain {}
for {set index 0} {[$block findInst [$axi_root getName]_delay$index] ne "NULL"} {incr index} {
  lappend chain [$block findInst [$axi_root getName]_delay$index]
}
set chain [lrange [lreverse $chain] 0 3]
foreach inst $chain {
  set best_master [$inst getMaster]
  set best_error [expr {abs([axi_offset] - $axi_lead)}]
  foreach name {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} {
    resize_estimated $inst $name
    set error [expr {abs([axi_offset] - $axi_lead)}]
    if {$error < $best_error - 0.002} {
      set best_error $error
      set best_master [$inst getMaster]
    }
  }
  resize_estimated $inst [$best_master getName]
  step [format "  %s as %s: clk_axi %.3f ns ahead of clk" [$inst getName] [$best_master getName] [axi_offset]]
  if {$best_error < 0.01} break
}
detailed_placement
estimate_parasitics -placement
step [format "clk_axi %.3f ns ahead of clk" [axi_offset]]
global_connect
estimate_parasitics -placement
step "clock network: [clock_buffer_summary $block]"
report_clock_skew
write_db $flow_dir/cts_tree.odb

step "electrical repair"
# Repair signal slew to 1.5 ns as at placement
set_max_transition 1.5 [current_design]
repair_design -max_wire_length 800 -slew_margin 10 -cap_margin 10

step "timing repair"
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
write_db $flow_dir/cts.odb

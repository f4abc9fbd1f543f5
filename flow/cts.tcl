# Clock trees of the rxba block
source flow/setup.tcl

load_design place
read_constraints
set_routing
source flow/outline.tcl
source flow/clock_lib.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set clock_buffer sg13g2_buf_16
set delay_buffer sg13g2_buf_4
# One buffer of the delay chains with its wire, at the slow corner
set ::buffer_delay 0.13

# Tap grid of the plan
# Spines run down the west zone, the central passage and the east zone. Each spine has a tap in the north band and
# in each channel, so every channel is fed from both ends and from the passage.
set spine_x [dict create \
  west [expr {$core_x + $west_zone / 2.0}] \
  passage [expr {$core_x + $passage_x}] \
  east [expr {$core_x + $east_zone_x + $east_zone / 2.0}]]
set north_y [expr {$core_y + ([lindex $row_y 5] + $macro_height + $core_height) / 2.0}]
set tap_y [dict create \
  north $north_y \
  c [expr {$core_y + ([lindex $row_y 4] + $macro_height + [lindex $row_y 5]) / 2.0}] \
  a [expr {$core_y + ([lindex $row_y 2] + $macro_height + [lindex $row_y 3]) / 2.0}] \
  b [expr {$core_y + ([lindex $row_y 0] + $macro_height + [lindex $row_y 1]) / 2.0}]]

step "clock trunk"
# Take the SRAM clock pins and the clock gates off the core clock. The SRAMs hang on the trunk after the tree is
# built, and the gates on the spines, so that the trees behind them end level with the free registers.
set clock_net [[$block findBTerm clk] getNet]
set sram_pins {}
set gate_pins {}
set sinks {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    lappend sram_pins $iterm
    $iterm disconnect
  } elseif {[string match sg13g2_slgcp_* [$master getName]]} {
    lappend gate_pins $iterm
    $iterm disconnect
  } elseif {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
    lappend sinks $iterm
  }
}
step "[llength $sinks] registers, [llength $gate_pins] clock gates, [llength $sram_pins] SRAM clock pins"

# Give every register the nearest tap
set groups [dict create]
foreach iterm $sinks {
  lassign [iterm_location $iterm] x y
  dict lappend groups [nearest_tap $spine_x $tap_y $x $y] $iterm
}

# Build the root, the spine heads and the taps
set root_net [new_clock_buffer $block clk_root $clock_buffer $clock_net \
  [expr {$core_x + $passage_x}] [expr {$north_y + 40.0}]]
set tap_nets {}
set spine_nets [dict create]
set trunk [list clk_root]
dict for {spine sx} $spine_x {
  set spine_net [new_clock_buffer $block clk_spine_$spine $clock_buffer $root_net $sx [expr {$north_y + 20.0}]]
  dict set spine_nets $spine $spine_net
  lappend trunk clk_spine_$spine
  dict for {row ty} $tap_y {
    set name ${spine}_$row
    if {![dict exists $groups $name]} continue
    set tap_net [new_clock_buffer $block clk_tap_$name $clock_buffer $spine_net $sx $ty]
    foreach iterm [dict get $groups $name] {
      $iterm connect $tap_net
    }
    lappend tap_nets [$tap_net getName]
    lappend trunk clk_tap_$name
    step [format "tap %-13s at (%7.1f, %6.1f) with %4d registers" $name $sx $ty [llength [dict get $groups $name]]]
  }
}

# Feed the clock gates from their spine through a driver at the nearest tap, at most 8 gates a driver
# A gate adds a stage to its branch, so its driver takes the place of a tap and drives the gates themselves. Placed at
# the tap, it keeps each gate's feed where the macros leave room for it, down a spine and along a channel.
set gate_groups [dict create]
foreach iterm $gate_pins {
  lassign [iterm_location $iterm] x y
  dict lappend gate_groups [nearest_tap $spine_x $tap_y $x $y] $iterm
}
dict for {tap iterms} $gate_groups {
  lassign [split $tap _] spine row
  for {set first 0} {$first < [llength $iterms]} {incr first 8} {
    # Set each driver 20 um east of the tap and of the one before, since the trunk is not legalized
    set driver_name clk_gates_${tap}_[expr {$first / 8}]
    set driver_net [new_clock_buffer $block $driver_name $clock_buffer [dict get $spine_nets $spine] \
      [expr {[dict get $spine_x $spine] + 20.0 * ($first / 8 + 1)}] [dict get $tap_y $row]]
    lappend trunk $driver_name
    foreach iterm [lrange $iterms $first [expr {$first + 7}]] { $iterm connect $driver_net }
  }
  step [format "gate driver at %-13s with %2d clock gates" $tap [llength $iterms]]
}

# Hold the trunk where it was put while the rest is legalized
foreach name $trunk { [$block findInst $name] setPlacementStatus FIRM }
detailed_placement

step "leaf trees"
# Build below the taps, behind every clock gate, and the whole AXI clock
# The kit's fanout limit of 8 binds clock nets too, so sink clusters hold at most 8 registers.
set leaf_names $tap_nets
set gated_nets [dict create]
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    lappend leaf_names [$net getName]
    dict set gated_nets [$inst getName] $net
  }
}
lappend leaf_names [[[$block findBTerm clk_axi] getNet] getName]
clock_tree_synthesis -clk_nets [join $leaf_names " "] -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf sg13g2_buf_16 -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 300 -dont_use_dummy_load
repair_clock_nets -max_wire_length 800
step "[split_clock_fanout $block 8] clock buffers split to a fanout of 8"
detailed_placement
if {[info exists ::env(CTS_DEBUG)]} { write_db $flow_dir/cts_leaf.odb }

# Time the clocks as built
# Parasitics come first, so that the port budgets take the register nearest the mean latency.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

step "tap and gate balance"
# Delay every tap and clock gate to the latest group of registers, since the trunk reaches the passage taps first
set groups [dict create]
foreach name $tap_nets {
  set tap [[[$block findNet $name] getFirstOutput] getInst]
  dict set groups [$tap getName] [clock_registers [$block findNet $name]]
}
dict for {name net} $gated_nets {
  dict set groups $name [clock_registers $net]
}
set target 0.0
dict for {name pins} $groups {
  set mean [mean_arrival $pins]
  step [format "  %-56s mean %.3f ns, %4d registers" $name $mean [llength $pins]]
  set target [expr {max($target, $mean)}]
}
step [format "target latency %.3f ns" $target]
for {set round 0} {$round < 16} {incr round} {
  set changed 0
  dict for {name pins} $groups {
    set short [expr {$target - [mean_arrival $pins]}]
    if {$short > 0.06} {
      add_delay_buffers $block [$block findInst $name] $delay_buffer $short
      incr changed
    }
  }
  step [format "round %d: %d groups delayed" $round $changed]
  if {!$changed} break
  detailed_placement
  estimate_parasitics -placement
}
set all_registers {}
dict for {name pins} $groups {
  set mean [mean_arrival $pins]
  if {$target - $mean > 0.06} { step [format "early group %s: %.3f ns" $name $mean] }
  lappend all_registers {*}$pins
}
set register_mean [mean_arrival $all_registers]
step [format "core registers: mean latency %.3f ns" $register_mean]

step "SRAM clock lead"
# Feed the SRAM clock pins from the trunk so that they lead the registers, then delay them to the designed lead
# The target is 0.10 ns over the designed 0.50 ns, because the placement estimate puts the registers 0.10 ns later
# against the SRAM pins than global routing does on this floorplan.
set lead_target 0.60
# Each channel's SRAMs hang on a driver in the passage beside the channel, so that every SRAM clock net runs down the
# passage and along the channel. A net from the trunk straight to the pins would cross the macro rows, where
# routing can't follow it, and would arrive later than estimated.
set sram_net [new_clock_buffer $block clk_sram $clock_buffer $root_net [expr {$core_x + $passage_x}] $north_y]
set channel_nets [dict create]
foreach iterm $sram_pins {
  set inst [$iterm getInst]
  lassign [iterm_location $iterm] x y
  set channel ""
  dict for {row ty} $tap_y {
    if {$row ne "north" && ($channel eq "" || abs($y - $ty) < abs($y - [dict get $tap_y $channel]))} { set channel $row }
  }
  if {![dict exists $channel_nets $channel]} {
    dict set channel_nets $channel [new_clock_buffer $block clk_sram_channel_$channel $clock_buffer $sram_net \
      [expr {$core_x + $passage_x - 20.0}] [dict get $tap_y $channel]]
  }
  set local [new_clock_buffer $block clk_sram_[string map {. _} [$inst getName]] sg13g2_buf_8 \
    [dict get $channel_nets $channel] $x $y]
  $iterm connect $local
}
detailed_placement
estimate_parasitics -placement
set sram_clock_pins [dict create]
foreach iterm $sram_pins {
  dict set sram_clock_pins [[$iterm getNet] getName] [get_pins [iterm_pin_name $iterm]]
}
set sram_driver [[$sram_net getFirstOutput] getInst]

# Delay the shared driver until the nearest pin is at the lead, then each pin's own buffer
# Every lead is read before any buffer goes in, since a new buffer leaves the shared net without parasitics.
for {set round 0} {$round < 12} {incr round} {
  set least 1e9
  dict for {name pin} $sram_clock_pins {
    set least [expr {min($least, $register_mean - [get_property $pin arrival_max_rise])}]
  }
  step [format "round %d: least SRAM clock lead %.3f ns" $round $least]
  if {$least < $lead_target + 0.08} break
  add_delay_buffers $block $sram_driver $delay_buffer [expr {$least - $lead_target}]
  detailed_placement
  estimate_parasitics -placement
}
for {set round 0} {$round < 6} {incr round} {
  set leads [dict create]
  dict for {name pin} $sram_clock_pins {
    dict set leads $name [expr {$register_mean - [get_property $pin arrival_max_rise]}]
  }
  set changed 0
  dict for {name lead} $leads {
    if {$lead > $lead_target + 0.06} {
      set local [[[$block findNet $name] getFirstOutput] getInst]
      add_delay_buffers $block $local $delay_buffer [expr {$lead - $lead_target}]
      incr changed
    }
  }
  step "round $round: $changed SRAM clock pins delayed"
  if {!$changed} break
  detailed_placement
  estimate_parasitics -placement
}
dict for {name pin} $sram_clock_pins {
  step [format "  %-48s lead %.3f ns" [get_full_name $pin] [expr {$register_mean - [get_property $pin arrival_max_rise]}]]
}

step "AXI clock balance"
# Delay the AXI clock to the mean register latency of the core clock: first by whole buffers of the delay chain, to
# within one buffer's delay, then by the sizes of the chain's last buffers. The AXI delay is mostly cells and the core
# tree partly wire, so against sign-off's extraction the AXI clock came out 0.095 ns later than this estimate at the
# slow corner and 0.077 ns earlier at the fast one (clock stage of f7fad81 against its sign-off run). The estimate
# therefore aims 0.010 ns ahead, which centres the two corners. The repair stage trims it again on the extraction.
# A small buffer added ahead of the root buffer overshot by 0.19 ns, since it drives the root's large input, so the
# last step only resizes buffers of the chain, each time to the size that leaves the smallest error.
set axi_lead 0.010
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
# Resize the chain's buffers nearest the root, one at a time; a size change keeps the wires, so the estimate stands
set chain {}
for {set index 0} {[$block findInst [$axi_root getName]_delay$index] ne "NULL"} {incr index} {
  lappend chain [$block findInst [$axi_root getName]_delay$index]
}
set chain [lrange [lreverse $chain] 0 3]
foreach inst $chain {
  set best_master [$inst getMaster]
  set best_error [expr {abs([axi_offset] - $axi_lead)}]
  foreach name {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} {
    $inst swapMaster [[ord::get_db] findMaster $name]
    set error [expr {abs([axi_offset] - $axi_lead)}]
    if {$error < $best_error - 0.002} {
      set best_error $error
      set best_master [$inst getMaster]
    }
  }
  $inst swapMaster $best_master
  step [format "  %s as %s: clk_axi %.3f ns ahead of clk" [$inst getName] [$best_master getName] [axi_offset]]
  if {$best_error < 0.01} break
}
detailed_placement
estimate_parasitics -placement
step [format "clk_axi %.3f ns ahead of clk" [axi_offset]]
global_connect
estimate_parasitics -placement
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

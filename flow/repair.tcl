# One repair round of the routed rxba block
# Each round starts from a saved stage and its extraction in a new session. Timing read in the session that made
# the changes gave a setup slack 1 ns worse than a new session on the same database and wires.
source flow/setup.tcl
source flow/clock_lib.tcl
source flow/routing.tcl
source flow/parasitics.tcl
source flow/trim.tcl

set input $::env(REPAIR_IN)
set output $::env(REPAIR_OUT)
load_design $input
set_routing
set_cut_resistances
set block [ord::get_db_block]
read_extracted $input
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# Remember every cell's place and master and every net's pins, to find the nets that the repair touches
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
  dict set pins_before [$net getName] [lsort $pins]
}

# Start the router's incremental mode
# Clock buffers split below and every repair then get their nets routed. The resizer finds its misses on the
# extracted wires but sizes its new nets on wire load models (EST-0027), so each round is judged again on a new
# extraction. A placement source for the resizer stopped setup repair with GRT-0703, and a source of detailed
# routing with RSZ-0074, inside the incremental mode.
remove_fillers
set_routing_adjustments
global_route -start_incremental

step "clock trims"
# The AXI balance at both corners and the SRAM leads at the slow corner, on this round's extraction
trim_axi_balance $block
if {[info exists ::env(FLOW_REV)] && $::env(FLOW_REV) == 2} {
  # The address paths into the aggregate SRAMs bound the base's setup slack in route_6 (+0.004 ns), and their read
  # paths had over 1 ns to spare: their clock leads by 0.45 ns, within the clock report's 0.40 to 0.60 ns.
  trim_sram_leads $block 0.50 {*u_agr_way* 0.45}
} else {
  trim_sram_leads $block 0.50
}

step "SRAM input slew"
step "[buffer_macro_inputs $block 0.55 sg13g2_buf_8] SRAM input nets buffered"

step "clock fanout"
# Split tree buffers that drive more than 8 clock pins, the kit's fanout limit, with a copy beside each group of 8
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set buffer [$driver getInst]
  if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [list {*}[iterm_location $iterm] $iterm] }
  }
  if {[llength $loads] <= 8} continue
  set loads [lsort -real -index 0 $loads]
  set buffer_input [[$buffer findITerm A] getNet]
  for {set first 8} {$first < [llength $loads]} {incr first 8} {
    set group [lrange $loads $first [expr {$first + 7}]]
    set x 0.0
    set y 0.0
    foreach load $group { set x [expr {$x + [lindex $load 0]}]; set y [expr {$y + [lindex $load 1]}] }
    set name [$buffer getName]_split[expr {$first / 8}]
    set copy [new_clock_buffer $block $name [[$buffer getMaster] getName] $buffer_input \
      [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
    foreach load $group {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $copy
    }
    incr split
  }
}
step "$split clock buffers added"

step "repair"
set_max_transition 1.5 [current_design]
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.08 -repair_tns 100
repair_timing -hold -hold_margin 0.04
detailed_placement
check_placement -verbose

# Drop the wires of every net whose pins moved or changed, and route those nets again
set touched 0
foreach net [$block getNets] {
  set name [$net getName]
  set pins {}
  set moved 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [$inst getName]/[[$iterm getMTerm] getName]
    set old [expr {[dict exists $before [$inst getName]] ? [dict get $before [$inst getName]] : ""}]
    if {$old ne [list [$inst getLocation] [[$inst getMaster] getName]]} { set moved 1 }
  }
  if {!$moved && [dict exists $pins_before $name] && [dict get $pins_before $name] eq [lsort $pins]} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  incr touched
}
step "$touched nets to route again"
global_route -end_incremental -congestion_report_file $flow_dir/reports/${output}_congestion.rpt
detailed_route -output_drc $flow_dir/reports/${output}_drc.rpt -droute_end_iter 24 -verbose 1

step "antennas"
# Each repair routes its diodes' nets again, which can break the rule on another layer, so repeat it
for {set pass 0} {$pass <= 3} {incr pass} {
  set violations [check_antennas]
  step "$violations antenna violations"
  if {$violations == 0 || $pass == 3} break
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
  detailed_placement
  detailed_route -output_drc $flow_dir/reports/${output}_drc.rpt -droute_end_iter 24 -verbose 1
}

step "fill"
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
write_db $flow_dir/$output.odb

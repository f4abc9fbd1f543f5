# Metal-only ECO of the lost-event interrupt on spare cells
source flow/setup.tcl
source flow/routing.tcl
source flow/parasitics.tcl
source flow/edit_lib.tcl
source flow/spare_lib.tcl
source flow/metal_lib.tcl
source flow/hold_lib.tcl

set stage_in $::env(METAL_IN)
set stage_out $::env(METAL_OUT)
set trial [expr {[info exists ::env(METAL_TRIAL)] && $::env(METAL_TRIAL)}]
load_design $stage_in
set_routing
set_cut_resistances
set block [ord::get_db_block]
snapshot_design $block

# Time the start on its own extraction
read_extracted $stage_in
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

source $::env(METAL_PATCH)
source $::env(METAL_PLAN)
set leaf_fanout 8
set max_fanout 8
set buffer_length_um 300.0
set tight_length_um 100.0
set tight_slack_ns 1.0
set buffer_reach_um 150.0

# Gather the unused spares by master
set pool [dict create]
set spare_cells 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_\d+_} [$inst getName]]} continue
  incr spare_cells
  if {[spare_used $inst]} continue
  dict lappend pool [[$inst getMaster] getName] $inst
}
step "$spare_cells spare cells, [llength [dict get $pool sg13g2_sdfrbpq_1]] flip-flops free"

# Place each new register on a spare flip-flop near the driver of its latest input
# A flip-flop qualifies when its record names a leaf of the register's clock with room, within that leaf's stub, and
# each leaf takes one new sink at most, since the stub is derived for one clock pin.
set flop_leaf [dict create]
foreach entry $spare_flop_leaves {
  lassign $entry flop clock leaf stub limit
  dict set flop_leaf $flop $clock [list $leaf $stub $limit]
}
set leaf_gain [dict create]
set register_flops [dict create]
foreach register $patch_registers {
  lassign $register name clock q_net d_reference reset_reference
  set anchor [register_anchor $register]
  if {[lindex $anchor 0] eq "from"} {
    set anchor [inst_centre [dict get $register_flops [lindex $anchor 1]]]
  }
  lassign $anchor x y
  set best {}
  foreach flop [dict get $pool sg13g2_sdfrbpq_1] {
    if {![dict exists $flop_leaf [$flop getName] $clock]} continue
    lassign [dict get $flop_leaf [$flop getName] $clock] leaf stub limit
    if {$stub > $limit} continue
    set net [$block findNet $leaf]
    set sinks [expr {[llength [$net getITerms]] - 1 + [dict_get_default $leaf_gain $leaf 0]}]
    if {$sinks >= $leaf_fanout || [dict exists $leaf_gain $leaf]} continue
    lassign [inst_centre $flop] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} { set best [list $distance $flop $net $stub $limit] }
  }
  if {$best eq {}} { error "metal: no spare flip-flop with a leaf of $clock in reach for $name" }
  lassign $best distance flop net stub limit
  dict set register_flops $name $flop
  dict incr leaf_gain [$net getName]
  dict set pool sg13g2_sdfrbpq_1 [lsearch -all -inline -not -exact [dict get $pool sg13g2_sdfrbpq_1] $flop]
  step [format "%s on %s, %.1f um from its anchor, leaf %s with a %.1f um stub (limit %.1f)" $name [$flop getName] \
    [ord::dbu_to_microns $distance] [$net getName] $stub $limit]
}

# Write the leaves that gain a sink, for the check of their arrivals
set file [open $flow_dir/leaves.txt w]
foreach leaf [dict keys $leaf_gain] { puts $file $leaf }
close $file

# Give each gate of the patch a spare of its master, nearest the centre of the pins that it connects
set ::input_nets [dict create]
set gate_spares [assign_gates $patch_cells $patch_registers $patch_reconnect $register_flops pool]
dict for {output_net inst} $gate_spares {
  step "[$inst getName] ([[$inst getMaster] getName]) drives $output_net"
}
step "[dict size $gate_spares] gates on spares"

# Take the chosen spares off their ties and connect them
set ::new_nets {}
dict for {output_net inst} $gate_spares {
  foreach cell $patch_cells {
    if {[lindex $cell 3] ne $output_net} continue
    lassign $cell master connections output_pin
    foreach {pin reference} $connections {
      if {[dict exists $::input_nets $output_net/$pin] && ![net_full [dict get $::input_nets $output_net/$pin]]} {
        rewire [$inst findITerm $pin] [dict get $::input_nets $output_net/$pin]
      } else {
        rewire [$inst findITerm $pin] [patch_net $reference]
      }
    }
    rewire [$inst findITerm $output_pin] [patch_net [list new $output_net]]
  }
}
foreach register $patch_registers {
  lassign $register name clock q_net d_reference reset_reference
  set flop [dict get $register_flops $name]
  rewire [$flop findITerm D] [patch_net $d_reference]
  rewire [$flop findITerm Q] [patch_net [list new $q_net]]
  if {[lindex $reset_reference 0] ne "constant"} { rewire [$flop findITerm RESET_B] [patch_net $reset_reference] }
  set leaf [lindex [dict get $flop_leaf [$flop getName] $clock] 0]
  rewire [$flop findITerm CLK] [$block findNet $leaf]
}
foreach change $patch_reconnect {
  lassign $change name pin reference
  rewire [[find_inst $name] findITerm $pin] [patch_net $reference]
}
step "[llength $patch_reconnect] next states reconnected"

# Thread each new register into the scan chain of its clock, in front of the nearest flip-flop of that clock
dict for {name flop} $register_flops {
  thread_scan $flop
}

# Drive the long new nets through a spare buffer beside their driver
set buffered [buffer_long_nets $buffer_length_um $tight_length_um $tight_slack_ns pool]
step "$buffered new nets buffered"

# Time the patch on estimated wires
estimate_parasitics -placement
report_patch_timing $register_flops $patch_reconnect
if {$trial} {
  step "trial only: nothing written"
  exit
}

# Route the nets whose pins changed, with every other wire held
set changed [changed_nets $block]
set covering [covering_tie_nets $block $changed]
step "[llength $changed] nets to route, and [llength $covering] tie nets of spare groups over taken spares"
set changed [concat $changed $covering]
route_held $changed metal

# Put a spare diode on each net that breaks the antenna rule, and route it again
for {set pass 1} {$pass <= 5} {incr pass} {
  set violators [antenna_nets $flow_dir/reports/${stage_out}_antenna_$pass.rpt]
  step "[llength $violators] nets over the antenna rule"
  if {![llength $violators]} break
  if {$pass == 5} { error "metal: antenna violations left after four rounds of spare diodes" }
  foreach name $violators { attach_diode [$block findNet $name] pool }
  route_held $violators metal_antenna_$pass
}
check_unrouted $block
write_db $flow_dir/$stage_out.odb

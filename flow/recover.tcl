# Area recovery round of the routed rxba block
source flow/setup.tcl
source flow/routing.tcl
source flow/parasitics.tcl
source flow/edit_lib.tcl

# Sum the standard-cell area by class, in um2
proc area_by_class {block} {
  set area [dict create seq 0.0 clock 0.0 tie 0.0 buffer 0.0 logic 0.0 antenna 0.0]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match *fill* $name]} continue
    if {[$master isSequential] || [string match *lgcp* $name]} {
      set class seq
    } elseif {[string match *tie* $name]} {
      set class tie
    } elseif {[string match *antenna* $name]} {
      set class antenna
    } elseif {[regexp {_(buf|inv|dlygate)} $name]} {
      set class buffer
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set class clock
        }
      }
    } else {
      set class logic
    }
    dict set area $class [expr {[dict get $area $class] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  dict set area total [tcl::mathop::+ {*}[dict values $area]]
  return $area
}

proc report_area {label area} {
  set line "$label area:"
  dict for {class value} $area { append line [format " %s %.0f" $class $value] }
  step "$line um2"
}

# Downsize the buffers and inverters that keep slack to spare on every path through them
# recover_power moves one cell on the worst path of each endpoint, so a buffer that is no endpoint's worst driver keeps
# its size. Each free buffer or inverter with more than the bound of setup slack at its output takes the smallest size
# that keeps half that slack, the margin, and the slew limit at every load. Returns the number of cells resized.
proc downsize_spare_buffers {block margin bound slew_limit} {
  set db [ord::get_db]
  set ladders [list {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
                 {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}]
  set resized 0
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} continue
    set current [[$inst getMaster] getName]
    set ladder {}
    foreach sizes $ladders {
      set index [lsearch -exact $sizes $current]
      if {$index > 0} { set ladder [lrange $sizes 0 [expr {$index - 1}]] }
    }
    if {$ladder eq ""} continue
    set output [expr {[string match *buf* $current] ? "X" : "Y"}]
    set net [[$inst findITerm $output] getNet]
    if {$net eq "NULL"} continue
    set pin [get_pins [$inst getName]/$output]
    set slack [get_property $pin slack_max]
    if {$slack eq "INF" || $slack < $bound} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] }
    }
    set keep [expr {max($margin, $slack / 2.0)}]
    set accepted 0
    foreach size $ladder {
      $inst swapMaster [$db findMaster $size]
      if {[get_property $pin slack_max] < $keep} continue
      set slew_ok 1
      foreach load [concat [list $pin] $loads] {
        if {[get_property $load slew_max] > $slew_limit} { set slew_ok 0; break }
      }
      if {$slew_ok} { set accepted 1; break }
    }
    if {$accepted} {
      incr resized
    } else {
      $inst swapMaster [$db findMaster $current]
    }
  }
  return $resized
}

set input $::env(RECOVER_IN)
load_design $input
set_routing
set_corner_layer_rc
set block [ord::get_db_block]
read_extracted $input
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Record the input's figures on its own extraction
# Nets over the kit's fanout limit of 8, counting logic loads only
# Antenna diodes that routing adds are loads to the timer. The signed-off base already has one net at 9 that way,
# and a round's rerouted nets gain more.
proc logic_fanout_misses {block} {
  set misses 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match *antenna* [[[$iterm getInst] getMaster] getName]]} { incr loads }
    }
    if {$loads > 8} { incr misses }
  }
  return $misses
}

report_check_types -max_slew -max_capacitance -max_fanout -violators
set area_before [area_by_class $block]
set figures [list stage $input]
foreach corner {slow fast} {
  lappend figures ${corner}_wns [format %.4f [worst_slack -corner $corner -max]] \
    ${corner}_tns [format %.4f [total_negative_slack -corner $corner -max]] \
    ${corner}_hold [format %.4f [worst_slack -corner $corner -min]]
}
lappend figures area [format %.1f [dict get $area_before total]] slew [sta::max_slew_violation_count] \
  capacitance [sta::max_capacitance_violation_count] fanout [logic_fanout_misses $block]
set file [open $flow_dir/$input.figures w]
puts $file $figures
close $file
step "$input figures: $figures"
report_area $input $area_before

# Stop here when only the figures are wanted
if {![info exists ::env(RECOVER_OUT)]} exit

set output $::env(RECOVER_OUT)
set floor $::env(RECOVER_SETUP_FLOOR)
# Stop each move 0.1 ns above the floor, since the nets that are routed again read some tens of ps apart from the
# session's estimate once they are extracted
set margin [expr {$floor + 0.1}]
snapshot_design $block

# Hold registers, clock cells, clock gates, SRAMs, ties, diodes and the cells at ports and SRAM pins
set held {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match *fill* [$master getName]]} continue
  set hold [expr {[$master isBlock] || [$master isSequential] || [regexp {tie|lgcp|antenna} [$master getName]]}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$hold || $net eq "NULL" || [$iterm isSpecial]} continue
    if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0} { set hold 1 }
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] isBlock]} { set hold 1 }
    }
  }
  if {$hold} { lappend held $inst }
}
set held_by_kind [llength $held]

# Hold every cell on a net whose driver has less than 0.5 ns of slack, so that the net keeps its wires
# A net is routed again when any cell on it changes, and the router's detours add load. On release 1.1's layout,
# paths with no changed cell lost up to 0.26 ns where their nets had been routed again.
set frozen 0.5
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "SIGNAL" || $driver eq "NULL"} continue
  set slack [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] slack_max]
  if {$slack eq "INF" || $slack >= $frozen} continue
  foreach iterm [$net getITerms] { lappend held [$iterm getInst] }
}
set held [lsort -unique $held]
foreach inst $held { $inst setDoNotTouch 1 }
step "[llength $held] cells held, $held_by_kind of them by kind and the rest by slack under $frozen ns"

remove_fillers
set_routing_adjustments
global_route -start_incremental

# Downsize on the setup paths with slack to spare
# recover_power takes no setup margin, and accepts a move while the worst slack stays above half its start. The
# uncertainty is raised by the margin for these passes, so that the worst slack starts negative, and the command
# then accepts only moves that leave it unchanged. Delay cells are barred, since the command would otherwise put
# them in place of strong buffers, which saves little area.
set uncertainty {}
set sdc [open constraints/rxba_ports.sdc]
regexp -line {^set_clock_uncertainty -setup (\S+) } [read $sdc] -> uncertainty
close $sdc
if {$uncertainty eq ""} { error "no setup uncertainty found in constraints/rxba_ports.sdc" }
set_clock_uncertainty -setup [expr {$uncertainty + $margin}] [all_clocks]
set_dont_use [get_lib_cells */sg13g2_dlygate*]
# RECOVER_POWER_PASSES sets the number of passes; 0 leaves the command out.
set power_passes [expr {[info exists ::env(RECOVER_POWER_PASSES)] ? $::env(RECOVER_POWER_PASSES) : 4}]
for {set pass 1} {$pass <= $power_passes} {incr pass} {
  set start [rsz::design_area]
  repair_timing -recover_power 100
  set saved [expr {($start - [rsz::design_area]) * 1e12}]
  step [format "recovery pass %d saved %.0f um2" $pass $saved]
  if {$saved < 500} break
}
unset_dont_use [get_lib_cells */sg13g2_dlygate*]
set_clock_uncertainty -setup $uncertainty [all_clocks]

# Repair hold as the timing ECO does
# It runs ahead of the database edits below, which leave the router's incremental state behind, so that a repair
# command then stops with RSZ-0074. The held cells are released for it, since it stops with RSZ-3009 where it must
# buffer the output of a held cell. It adds buffers and sizes only its own.
foreach inst $held { $inst setDoNotTouch 0 }
repair_timing -hold -hold_margin 0.04 -setup_margin $margin
foreach inst $held { $inst setDoNotTouch 1 }

# Keep every downsized cell under a slew of 1.0 ns, two thirds of the flow's limit
# A weak driver on a long wire reads much slower once its net is routed again. On release 1.1's layout, two buffers
# taken from sg13g2_buf_8 to sg13g2_buf_1 read 1.5 ns of slew and lost 0.23 ns against the session's estimate.
# RECOVER_SLEW_LIMIT sets another limit.
set slew_limit [expr {[info exists ::env(RECOVER_SLEW_LIMIT)] ? $::env(RECOVER_SLEW_LIMIT) : 1.0}]
set start [dict get [area_by_class $block] total]
set downsized [downsize_spare_buffers $block $margin 0.5 $slew_limit]
step [format "%d buffers and inverters downsized on paths with slack to spare, %.0f um2 saved" $downsized \
  [expr {$start - [dict get [area_by_class $block] total]}]]

# Restore the changed cells on every path under its margin and at every slew and capacitance miss
# A path keeps the margin plus 0.1 ns for each changed cell on it. On release 1.1's layout, paths with three to five
# downsized stages read up to 0.23 ns slower after routing and extraction than in the session.
set stage_allowance 0.1
set_max_transition $slew_limit [current_design]
for {set pass 1} {$pass <= 10} {incr pass} {
  set restored 0
  set changed {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 2.0] {
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if {[dict exists $::edit_cells [$inst getName]] && ![cell_unchanged $inst]} { lappend cells $inst }
    }
    set cells [lsort -unique $cells]
    if {[get_property $path slack] < $margin + $stage_allowance * [llength $cells]} { lappend changed {*}$cells }
  }
  with_output_to_variable misses { report_check_types -max_slew -max_capacitance -violators }
  foreach line [split $misses "\n"] {
    if {![regexp {^(\S+)\s.*VIOLATED} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set iterm [sta::sta_to_db_pin $pin]
    lappend changed [$iterm getInst]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL"} { lappend changed [$driver getInst] }
  }
  foreach inst [lsort -unique $changed] {
    if {![dict exists $::edit_cells [$inst getName]] || [cell_unchanged $inst]} continue
    $inst swapMaster [[ord::get_db] findMaster [lindex [dict get $::edit_cells [$inst getName]] 1]]
    incr restored
  }
  step [format "%d cells restored on paths under their margin and at slew and capacitance misses, area %.0f um2" \
    $restored [dict get [area_by_class $block] total]]
  if {$restored == 0} break
}
report_worst_slack -max
report_worst_slack -min
# The session's setup slack at the 2,000 worst endpoints, to set beside the round's extraction
set file [open $flow_dir/$output.session_slack w]
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 2000 -endpoint_path_count 1] {
  puts $file [format "%s %.4f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
close $file

# Count the changes
set resized 0
set removed 0
set added 0
dict for {name cell} $::edit_cells {
  set inst [$block findInst $name]
  if {[string match *fill* [lindex $cell 1]]} continue
  if {$inst eq "NULL"} {
    incr removed
  } elseif {[[$inst getMaster] getName] ne [lindex $cell 1]} {
    incr resized
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $::edit_cells [$inst getName]]} { incr added }
}
set area_after [area_by_class $block]
report_area $output $area_after
step [format "%d cells resized, %d removed, %d added, %.0f um2 saved" $resized $removed $added \
  [expr {[dict get $area_before total] - [dict get $area_after total]}]]

# Release the held cells, so that the database keeps no flag of this round
foreach inst $held { $inst setDoNotTouch 0 }
legalize_changed $block
check_placement -verbose

# Route the touched nets again
step "[drop_touched_wires $block] nets to route again"
global_route -end_incremental -congestion_report_file $flow_dir/reports/${output}_congestion.rpt
detailed_route -output_drc $flow_dir/reports/${output}_drc.rpt -droute_end_iter 24 -verbose 1

step "antennas"
repair_antennas_routed $output

step "fill"
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
write_db $flow_dir/$output.odb

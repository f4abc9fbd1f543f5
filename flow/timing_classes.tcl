# Failing endpoints by class
# Times one stage at one corner in one mode, on the stage's own extraction, with only that corner loaded. Each
# failing endpoint's worst path goes into a class named by its start and end register (or port group, or SRAM), and
# each class gets its count, WNS and TNS. For the worst classes, the path is timed again without the derate on the
# clock network, which gives the share of the slack that the derate on unshared clock branches costs.
source flow/setup.tcl
source flow/parasitics.tcl

set stage $::env(CLASS_STAGE)
set corner $::env(CLASS_CORNER)
set mode $::env(CLASS_MODE)
set check [expr {[info exists ::env(CLASS_CHECK)] ? $::env(CLASS_CHECK) : "max"}]
set worst_classes 8

# Read the stage with one corner
read_db $flow_dir/$stage.odb
define_corners $corner
if {$corner eq "slow"} {
  read_liberty $::env(SLOW_LIB)
  foreach lib $::env(MACRO_SLOW_LIBS) { read_liberty $lib }
} else {
  read_liberty $::env(FAST_LIB)
  foreach lib $::env(MACRO_FAST_LIBS) { read_liberty $lib }
}
read_spef $flow_dir/${stage}_$corner.spef
set ::CLK_PERIOD $::env(CLK_PERIOD)
set ::clock_tree_built 1
read_sdc constraints/rxba_$mode.sdc
set_propagated_clock [all_clocks]

# Name an endpoint or startpoint by its register, port group or SRAM
proc class_of {pin} {
  if {[get_property $pin is_port]} {
    set name [get_full_name $pin]
    regexp {^([a-z]+_?[a-z]*?)_} $name -> group
    if {[string match s_axi_* $name] || $name eq "irq"} { return "port AXI" }
    if {[string match phy_* $name]} { return "port PHY" }
    if {[string match mpdu_* $name]} { return "port MPDU" }
    if {[string match bmp_* $name]} { return "port bitmap" }
    return "port [regsub {\[.*} $name {}]"
  }
  set inst [get_cells -of_objects $pin]
  set cell [get_property $inst ref_name]
  set name [get_full_name $inst]
  if {[string match RM_IHPSG13* $cell]} {
    set pin_name [get_property $pin lib_pin_name]
    set kind [expr {[string match *_DOUT* $pin_name] || [string match *_CLK $pin_name] ? "read" : "input"}]
    return "SRAM [regsub -all {\[[0-9]+\]} $name {[]}] $kind"
  }
  regsub {\$_.*$} $name {} name
  regsub -all {\[[0-9]+\]} $name {} name
  return $name
}

# Gather the worst path of every failing endpoint
set classes [dict create]
set total_count 0
set total_tns 0.0
set paths [find_timing_paths -path_delay $check -group_path_count 100000 -endpoint_path_count 1 -slack_max -0.0 \
             -sort_by_slack]
foreach path $paths {
  set slack [get_property $path slack]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set key "[class_of $start] -> [class_of $end]"
  if {![dict exists $classes $key]} {
    dict set classes $key [list 0 0.0 $slack $start $end]
  }
  lassign [dict get $classes $key] count tns worst worst_start worst_end
  dict set classes $key [list [expr {$count + 1}] [expr {$tns + $slack}] $worst $worst_start $worst_end]
  incr total_count
  set total_tns [expr {$total_tns + $slack}]
}
puts [format "classes: %s %s %s %s: worst slack %.3f ns, %d failing endpoints, TNS %.3f ns" \
        $stage $mode $corner $check [worst_slack -$check] $total_count $total_tns]

# Order the classes by their worst slack
set ordered [lsort -real -index 3 [lmap {key value} $classes { list $key {*}$value }]]
set rank 0
set derate_keys {}
foreach entry $ordered {
  lassign $entry key count tns worst start end
  puts [format "class: %5d  WNS %7.3f  TNS %9.3f  %s" $count $worst $tns $key]
  if {[incr rank] <= $worst_classes} { lappend derate_keys $entry }
}

# Show the worst path of the worst class
if {[llength $derate_keys]} {
  lassign [lindex $derate_keys 0] key count tns worst start end
  report_checks -path_delay $check -from $start -to $end -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3
}

# Time the worst classes again without the clock network's derate
set_timing_derate -clock -early 1.0 -cell_delay
set_timing_derate -clock -late 1.0 -cell_delay
set_timing_derate -clock -early 1.0 -net_delay
set_timing_derate -clock -late 1.0 -net_delay
foreach entry $derate_keys {
  lassign $entry key count tns worst start end
  set path [lindex [find_timing_paths -path_delay $check -from $start -to $end] 0]
  set plain [get_property $path slack]
  puts [format "derate: WNS %7.3f, %7.3f without clock derate (%.3f ns of derate), %s to %s: %s" $worst $plain \
          [expr {$plain - $worst}] [get_full_name $start] [get_full_name $end] $key]
}

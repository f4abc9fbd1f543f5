# Timing report of one stage at one clock period
source flow/setup.tcl

set stage $::env(REPORT_STAGE)
load_design $stage

set_routing
estimate_parasitics -placement

# Read the functional constraints as sign-off does, with scan_en held low
set ::CLK_PERIOD $::env(CLK_PERIOD)
if {$stage ni {floorplan global_place place}} {
  set ::clock_tree_built 1
}
read_sdc constraints/rxba_func.sdc

set report $flow_dir/reports/${stage}_timing_$::env(CLK_PERIOD).rpt
set wns [worst_slack -corner slow -max]
set tns [total_negative_slack -corner slow -max]
step [format "%s at %s ns: WNS %.3f ns, TNS %.1f ns" $stage $::env(CLK_PERIOD) $wns $tns]

# Write the worst paths and the failing endpoints
report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 3 > $report
report_checks -corner slow -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end >> $report
report_tns -digits 3 >> $report
report_wns -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

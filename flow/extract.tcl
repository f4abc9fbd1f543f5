# Parasitic extraction and timing of a routed stage
# Extraction drops the router's patches from the database, so it runs in a session of its own that saves nothing.
# The kit's rules are nominal only. The slow and fast corners take the extracted capacitance times 1.12 and 0.88,
# the spread that sign-off applies to these rules, written as each file's capacitance unit.
source flow/setup.tcl
source flow/parasitics.tcl

proc iterm_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }

set stage $::env(EXTRACT_STAGE)
load_design $stage
set_cut_resistances
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
set nominal $flow_dir/$stage.spef
write_spef $nominal

# Scale the capacitance for each corner
foreach {corner scale} {slow 1.12 fast 0.88} {
  set in [open $nominal]
  set out [open $flow_dir/${stage}_$corner.spef w]
  set units 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\*C_UNIT 1 PF$} $line]} {
      set line "*C_UNIT $scale PF"
      incr units
    }
    puts $out $line
  }
  close $in
  close $out
  if {$units != 1} { error "$nominal: $units capacitance unit lines, where one was expected" }
}

# Time the stage and keep its worst slacks for the repair rounds
read_extracted $stage
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
# Report the SRAM inputs apart (review finding R7): the worst hold and setup slack over the macros' input pins, the
# clock pins aside, at either corner
set sram_hold {1e9 none}
set sram_setup {1e9 none}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "A_CLK"} continue
    set pin [get_pins [iterm_name $iterm]]
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {$hold < [lindex $sram_hold 0]} { set sram_hold [list $hold [get_full_name $pin]] }
    if {$setup < [lindex $sram_setup 0]} { set sram_setup [list $setup [get_full_name $pin]] }
  }
}
if {[lindex $sram_hold 1] eq "none"} { error "no SRAM input pin found" }
step [format "%s SRAM inputs: worst hold %.3f ns at %s, worst setup %.3f ns at %s" $stage {*}$sram_hold {*}$sram_setup]
set figures [open $flow_dir/$stage.slack w]
puts $figures "[worst_slack -max] [worst_slack -min]"
close $figures
step [format "%s extracted: setup %.3f ns, hold %.3f ns" $stage [worst_slack -max] [worst_slack -min]]

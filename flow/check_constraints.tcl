# Constraint checks of one mode on a stage database
source flow/setup.tcl

set stage $::env(CHECK_STAGE)
set mode $::env(CHECK_MODE)
load_design $stage
set ::CLK_PERIOD $::env(CLK_PERIOD)
set constraints_dir [expr {[info exists ::env(CONSTRAINTS_DIR)] ? $::env(CONSTRAINTS_DIR) : "constraints"}]
read_sdc $constraints_dir/rxba_$mode.sdc

# Fail on any finding of check_setup
sta::redirect_string_begin
check_setup -verbose
set findings [string trim [sta::redirect_string_end]]
set report [open $flow_dir/reports/check_setup_$mode.rpt w]
puts $report $findings
close $report
if {$findings ne ""} {
  puts [join [lrange [split $findings "\n"] 0 20] "\n"]
  error "check_setup in $mode mode: [llength [split $findings "\n"]] lines of findings"
}
step "$mode constraints: check_setup clean"

# Resolved constraints of one mode for the hand-off
source flow/setup.tcl
source flow/parasitics.tcl

set mode $::env(VIEW_MODE)
set revision $::env(REVISION)
set views $::env(VIEWS_DIR)
set work $::env(VIEWS_WORK)
set sources [list constraints/rxba_$mode.sdc constraints/rxba_ports.sdc]
foreach file $sources {
  if {![file readable $file]} { error "no constraints $file for mode $mode" }
}

# Load the final block on the sign-off corners
load_design final
read_extracted final

# Read the mode's own constraints on the built tree
# The port budgets then count from the register nearest the mean clock arrival, as at sign-off, and the written
# file names that register's clock pin.
set ::clock_tree_built 1
set ::CLK_PERIOD $::env(CLK_PERIOD)
read_sdc constraints/rxba_$mode.sdc
set_propagated_clock [all_clocks]

# Keep the slack for the read-back check
set figures [open $work/${mode}_project.txt w]
foreach corner {slow fast} {
  foreach side {max min} {
    set slack [worst_slack -corner $corner -$side]
    puts $figures [format "%s %s %.6f" $corner $side $slack]
    step [format "%s %s constraints, %s corner: worst %s slack %.6f ns" $revision $mode $corner $side $slack]
  }
}
close $figures

# Write the constraints with a title
set written $work/${mode}_written.sdc
write_sdc -no_timestamp -digits 6 $written
set in [open $written]
set body [read $in]
close $in
set out [open $views/rxba_$mode.sdc w]
puts $out "# rxba $mode mode constraints of revision $revision"
if {$mode eq "func"} {
  puts $out "# Core clock period $::CLK_PERIOD ns, AXI clock period [expr {2 * $::CLK_PERIOD}] ns."
}
puts $out "# Written by flow/views_sdc.tcl from [join $sources { and }] on $flow_dir/final.odb."
puts $out "# Port delays count from the clock pin of the register nearest the mean clock arrival (-reference_pin)."
puts -nonewline $out $body
close $out
step "$revision $mode constraints $views/rxba_$mode.sdc"

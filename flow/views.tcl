# Timing view of the final rxba block, for one corner a session
# With several corners loaded, a timing model's fast view took the slow corner's clock-to-output and so hid hold
# misses at the level above. Each corner is therefore written by its own session, with only that corner's Liberty
# and its own extraction: the nominal extraction at the typical corner, and its copies scaled by 1.12 and 0.88 at
# the slow and fast ones, as the repair rounds time them.
source flow/setup.tcl
source flow/views_lib.tcl

set corner $::env(VIEW_CORNER)
set revision $::env(REVISION)
set views $::env(VIEWS_DIR)
set libs [dict create \
  slow [list $::env(SLOW_LIB) {*}$::env(MACRO_SLOW_LIBS)] \
  typical [list $::env(TYP_LIB) {*}$::env(MACRO_TYP_LIBS)] \
  fast [list $::env(FAST_LIB) {*}$::env(MACRO_FAST_LIBS)]]
set spefs [dict create slow final_slow.spef typical final.spef fast final_fast.spef]
if {![dict exists $libs $corner]} { error "unknown corner $corner" }

read_db $flow_dir/final.odb
define_corners $corner
foreach lib [dict get $libs $corner] { read_liberty -corner $corner $lib }
read_spef -corner $corner $flow_dir/[dict get $spefs $corner]
set ::clock_tree_built 1
# The model's arcs start at the block's pins, so the inputs' driving cell, which the flow's constraints assume, is
# left to the level above.
read_constraints_ideal_inputs
set_propagated_clock [all_clocks]
check_ideal_inputs
step [format "%s corner at %s ns: setup %.3f ns, hold %.3f ns" $corner $::env(CLK_PERIOD) [worst_slack -max] \
  [worst_slack -min]]
write_timing_model -library_name ${revision}_$corner -cell_name rxba $views/rxba_$corner.lib
step "$revision timing view $views/rxba_$corner.lib at $::env(CLK_PERIOD) ns"

# Time the base block at the ECO period as well, on the same wires, for the record
if {$revision eq "rxba" && $corner in {slow fast}} {
  set ::env(CLK_PERIOD) 6.993
  read_constraints
  set_propagated_clock [all_clocks]
  step [format "%s corner at 6.993 ns: setup %.3f ns, hold %.3f ns" $corner [worst_slack -max] [worst_slack -min]]
}

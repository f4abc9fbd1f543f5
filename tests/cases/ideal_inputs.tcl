# Bad-input case of the timing views' ideal-drive guard
# IDEAL_READ=ideal reads the constraints as flow/views.tcl does and must pass check_ideal_inputs; IDEAL_READ=plain
# reads them with their driving cell, followed by set_drive 0 as the views once did, and must fail it.
source flow/setup.tcl
source flow/views_lib.tcl
read_db $flow_dir/final.odb
define_corners slow
foreach lib [list $::env(SLOW_LIB) {*}$::env(MACRO_SLOW_LIBS)] { read_liberty -corner slow $lib }
set ::clock_tree_built 1
switch $::env(IDEAL_READ) {
  ideal { read_constraints_ideal_inputs }
  plain { read_constraints; set_drive 0 [all_inputs] }
  default { error "unknown IDEAL_READ $::env(IDEAL_READ)" }
}
check_ideal_inputs

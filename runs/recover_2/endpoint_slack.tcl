source flow/setup.tcl
source flow/routing.tcl
source flow/parasitics.tcl
load_design $::env(D_STAGE)
set_routing
set_cut_resistances
read_extracted $::env(D_STAGE)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set file [open $::env(D_OUT) w]
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 6000 -endpoint_path_count 1] {
  puts $file [format "%s %.4f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
close $file

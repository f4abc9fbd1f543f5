# Driver and derating probes of the timing views at one corner

set probe $::env(PROBE_SIDE)
set corner $::env(PROBE_CORNER)
set revision $::env(PROBE_REVISION)
set views $::env(PROBE_VIEWS)
set work $::env(PROBE_WORK)
set period $::env(PROBE_PERIOD)

proc say {text} {
  puts "probe: $text"
}

source scripts/views_figures.tcl

# Set the derates of the project's constraints, read from the file itself
proc project_derates {} {
  set file [open constraints/rxba_ports.sdc]
  set count 0
  foreach line [split [read $file] "\n"] {
    if {[string match "set_timing_derate *" $line]} {
      eval $line
      incr count
    }
  }
  close $file
  if {!$count} { error "no set_timing_derate in constraints/rxba_ports.sdc" }
}

proc slacks {} {
  say [format "%s %s: setup %.4f ns, hold %.4f ns" $::side $::corner [worst_slack -max] [worst_slack -min]]
}

# Return 1 when two files hold the same bytes
proc same_file {first second} {
  set texts {}
  foreach path [list $first $second] {
    set file [open $path rb]
    lappend texts [read $file]
    close $file
  }
  return [string equal {*}$texts]
}

set stdcell_libs [dict create slow $::env(SLOW_LIB) typical $::env(TYP_LIB) fast $::env(FAST_LIB)]
set macro_libs [dict create slow $::env(MACRO_SLOW_LIBS) typical $::env(MACRO_TYP_LIBS) fast $::env(MACRO_FAST_LIBS)]
set spefs [dict create slow final_slow.spef typical final.spef fast final_fast.spef]
if {![dict exists $stdcell_libs $corner]} { error "unknown corner $corner" }

if {$probe eq "model"} {
  # Load the corner's timing view under the wrapper, with the cell library for the input driver
  read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
  read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
  read_lef $views/rxba.lef
  read_liberty [dict get $stdcell_libs $corner]
  read_liberty $views/rxba_$corner.lib
  read_verilog tests/cases/rxba_wrapper.v
  link_design rxba_wrapper

  # Clocks and port delays at the wrapper's pins
  create_clock -name clk -period $period [get_ports clk]
  create_generated_clock -name clk_axi -source [get_ports clk] -divide_by 2 [get_ports clk_axi]
  set_propagated_clock [all_clocks]
  suppress_message STA 1062
  set groups [port_groups]
  foreach name {phy scan_in rst_n} {
    set_input_delay 0 -clock clk [dict get $groups $name]
  }
  foreach name {s_axi axi_rst_n} {
    set_input_delay 0 -clock clk_axi [dict get $groups $name]
  }
  foreach name {mpdu bmp scan_out} {
    set_output_delay 0 -clock clk [dict get $groups $name]
  }
  foreach name {s_axi_rdata s_axi_response} {
    set_output_delay 0 -clock clk_axi [dict get $groups $name]
  }
  set_load 0.010 [all_outputs]

  # Time the view as it is
  set side view
  measure_groups -include_internal_latency

  # Time it with the project's derates set at the wrapper
  set side view_ocv
  project_derates
  measure_groups -include_internal_latency

  # Add the project's input driver, which cannot be removed after, so it comes last
  set side view_driver_ocv
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
  measure_groups -include_internal_latency

  set side view_driver
  unset_timing_derate
  measure_groups -include_internal_latency
} elseif {$probe eq "block"} {
  # Load the final block with the corner's extraction, as the views were written
  source flow/setup.tcl
  read_db $flow_dir/final.odb
  define_corners $corner
  foreach lib [list [dict get $stdcell_libs $corner] {*}[dict get $macro_libs $corner]] {
    read_liberty -corner $corner $lib
  }
  read_spef -corner $corner $flow_dir/[dict get $spefs $corner]
  set ::clock_tree_built 1
  set ::env(CLK_PERIOD) $period
  source flow/views_lib.tcl

  # Time the block with ideal input drivers and the project's derates, the state in which the views are written
  set side derate
  read_constraints_ideal_inputs
  set_propagated_clock [all_clocks]
  check_ideal_inputs
  slacks
  measure_groups {}

  # Write a model in that state, with a derate ten times as wide, and without derating
  set library ${revision}_$corner
  set models {}
  write_timing_model -library_name $library -cell_name rxba $work/${corner}_derated.lib
  lappend models derated
  set_timing_derate -early 0.5 -cell_delay
  set_timing_derate -late 1.5 -cell_delay
  set_timing_derate -early 0.5 -net_delay
  set_timing_derate -late 1.5 -net_delay
  set side wide_derate
  slacks
  write_timing_model -library_name $library -cell_name rxba $work/${corner}_wide.lib
  lappend models wide
  unset_timing_derate
  set side as_model
  slacks
  measure_groups {}
  write_timing_model -library_name $library -cell_name rxba $work/${corner}_plain.lib
  lappend models plain

  # Compare the models with each other and with the view
  foreach model $models {
    set path $work/${corner}_$model.lib
    set same [same_file $path $work/${corner}_plain.lib]
    puts "MODEL $corner $model plain [expr {$same ? "same" : "differs"}]"
    set same [same_file $path $views/rxba_$corner.lib]
    puts "MODEL $corner $model view [expr {$same ? "same" : "differs"}]"
  }

  # Time the block with the project's constraints as they stand, then without their derates
  set side full
  read_constraints
  set_propagated_clock [all_clocks]
  slacks
  measure_groups {}

  set side driver
  unset_timing_derate
  slacks
  measure_groups {}
} else {
  error "unknown side $probe, use model or block"
}
say "$probe $revision $corner done"

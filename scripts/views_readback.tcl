# Read-back of the hand-off views at one corner

set side $::env(READBACK_SIDE)
set corner $::env(READBACK_CORNER)
set views $::env(READBACK_VIEWS)
set period $::env(READBACK_PERIOD)

proc say {text} {
  puts "readback: $text"
}

source scripts/views_figures.tcl

if {$side eq "model"} {
  # Load the abstract and the corner's timing view under the wrapper
  read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
  read_lef $views/rxba.lef
  read_liberty $views/rxba_$corner.lib
  read_verilog tests/cases/rxba_wrapper.v
  link_design rxba_wrapper

  # Match the abstract's pins with the timing view's ports, both ways
  set master [[ord::get_db] findMaster rxba]
  if {$master eq "NULL"} { error "no rxba macro in $views/rxba.lef" }
  set cells [get_lib_cells -quiet */rxba]
  if {[llength $cells] != 1} { error "$views/rxba_$corner.lib holds [llength $cells] rxba cells" }
  set pins {}
  foreach mterm [$master getMTerms] { lappend pins [$mterm getName] }
  foreach pin $pins {
    if {[llength [get_lib_pins -quiet [get_full_name $cells]/$pin]] != 1} {
      error "abstract pin $pin has no port in $views/rxba_$corner.lib"
    }
  }
  foreach port [get_lib_pins [get_full_name $cells]/*] {
    set name [get_name $port]
    if {$name ni $pins && [lsearch -glob $pins "$name\\\[*"] < 0} {
      error "timing view port $name has no pin in $views/rxba.lef"
    }
  }
  say [format "abstract %.2f x %.2f um, %d pins, the same as the ports of rxba_%s.lib" \
    [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] [llength $pins] $corner]

  # Clocks at the wrapper's pins, with the port constraints only there to time the arcs
  create_clock -name clk -period $period [get_ports clk]
  create_generated_clock -name clk_axi -source [get_ports clk] -divide_by 2 [get_ports clk_axi]
  set_propagated_clock [all_clocks]
  suppress_message STA 1062
  set_input_delay 0 -clock clk [get_ports {phy_*}]
  set_input_delay 0 -clock clk_axi [get_ports {s_axi_*}]
  set_output_delay 0 -clock clk [get_ports {mpdu_* bmp_*}]
  set_output_delay 0 -clock clk_axi [get_ports {s_axi_* irq}]
  set_load 0.010 [all_outputs]
  measure -include_internal_latency
} elseif {$side eq "block"} {
  # Load the final block with the corner's extraction and the flow's constraints, as the views were written
  source flow/setup.tcl
  set libs [dict create \
    slow [list $::env(SLOW_LIB) {*}$::env(MACRO_SLOW_LIBS)] \
    typical [list $::env(TYP_LIB) {*}$::env(MACRO_TYP_LIBS)] \
    fast [list $::env(FAST_LIB) {*}$::env(MACRO_FAST_LIBS)]]
  set spefs [dict create slow final_slow.spef typical final.spef fast final_fast.spef]
  read_db $flow_dir/final.odb
  define_corners $corner
  foreach lib [dict get $libs $corner] { read_liberty -corner $corner $lib }
  read_spef -corner $corner $flow_dir/[dict get $spefs $corner]
  set ::clock_tree_built 1
  set ::env(CLK_PERIOD) $period

  # Time the block as the timing model is made, without derating and with ideal input drivers
  # A driving cell, once set, cannot be removed, so this comes before the constraints as they stand.
  source flow/views_lib.tcl
  set side block_model
  read_constraints_ideal_inputs
  unset_timing_derate
  set_propagated_clock [all_clocks]
  check_ideal_inputs
  measure {}

  # Then with the project's constraints as they stand
  set side block
  read_constraints
  set_propagated_clock [all_clocks]
  measure {}
  crossing_slack clk clk_axi
  crossing_slack clk_axi clk
} else {
  error "unknown side $side, use model or block"
}
say "$side $corner done"

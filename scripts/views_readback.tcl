# Read-back of the hand-off views at one corner

set side $::env(READBACK_SIDE)
set corner $::env(READBACK_CORNER)
set views $::env(READBACK_VIEWS)
set period $::env(READBACK_PERIOD)

proc say {text} {
  puts "readback: $text"
}

proc figure {name value} {
  global side corner
  puts [format "FIGURE %s %s %s %.4f" $side $corner $name $value]
}

proc ns {seconds} {
  return [expr {$seconds * 1e9}]
}

# Clock latency over every register and macro of a clock, from the rising edge at its pin
proc clock_latency {clock options} {
  sta::redirect_string_begin
  report_clock_latency -clock $clock -digits 4 {*}$options
  set report [sta::redirect_string_end]
  set rise 0
  foreach line [split $report "\n"] {
    if {[regexp {^(rise|fall) -> } $line -> edge]} { set rise [expr {$edge eq "rise"}] }
    if {$rise && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $line -> early late]} {
      return [list $early $late]
    }
  }
  error "no rising latency of $clock in report_clock_latency"
}

# Setup and hold seen at the block's pins: the data delay from the port and the check's margin, less the latency
# of the capturing register's clock
proc input_checks {name ports} {
  foreach {check path_delay} {setup max hold min} {
    set worst ""
    set ends [find_timing_paths -from $ports -path_delay $path_delay -group_path_count 200 -endpoint_path_count 1 \
      -unique_paths_to_endpoint]
    foreach end $ends {
      if {![$end is_check]} continue
      set data [ns [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]]
      set latency [ns [$end target_clk_delay]]
      set margin [ns [$end margin]]
      set value [expr {$check eq "setup" ? $data + $margin - $latency : $latency - $data + $margin}]
      if {$worst eq "" || $value > $worst} { set worst $value }
    }
    if {$worst eq ""} { error "no $check check from $name" }
    figure ${name}_$check $worst
  }
}

# Clock to output, from the launching clock edge at the block's pin, latest or earliest
proc output_delays {name ports path_delay} {
  set worst ""
  set ends [find_timing_paths -to $ports -path_delay $path_delay -group_path_count 200 -endpoint_path_count 1 \
    -unique_paths_to_endpoint]
  foreach end $ends {
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [[$end path] tag] -> clock mark]} {
      error "no launching clock in the path tag [[$end path] tag]"
    }
    set edge [ns [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]]
    set value [expr {[ns [$end data_arrival_time]] - $edge}]
    if {$worst eq "" || ($path_delay eq "max" ? $value > $worst : $value < $worst)} { set worst $value }
  }
  if {$worst eq ""} { error "no path to $name" }
  figure ${name}_clock_to_output_$path_delay $worst
}

# Worst slack of the paths from one clock to the other
proc crossing_slack {from to} {
  foreach {check path_delay} {setup max hold min} {
    set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $path_delay]
    if {![llength $ends]} { error "no $check path from $from to $to" }
    figure ${from}_to_${to}_${check}_slack [ns [[lindex $ends 0] slack]]
  }
}

# The same figures on either side
proc measure {options} {
  foreach clock {clk clk_axi} {
    lassign [clock_latency $clock $options] early late
    figure ${clock}_latency_min $early
    figure ${clock}_latency_max $late
  }
  input_checks phy_data [get_ports {phy_data[*]}]
  input_checks s_axi_wdata [get_ports {s_axi_wdata[*]}]
  foreach path_delay {max min} {
    output_delays mpdu_data [get_ports {mpdu_data[*]}] $path_delay
    output_delays bmp_data [get_ports {bmp_data[*]}] $path_delay
    output_delays s_axi_rdata [get_ports {s_axi_rdata[*]}] $path_delay
  }
}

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

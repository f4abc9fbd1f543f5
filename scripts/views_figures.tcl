# Port figures of the block or its timing view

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
# Delays are taken from the search's own arrivals, since a path end's data arrival moves by a clock period on a path
# between clk and clk_axi that starts on a later edge (scan_in[7] into the clk_axi chain).
# A reset's bound is a set_max_delay to its synchronizer, which the timing model turns into a setup check on the
# synchronizer's clock. Such an end is counted like a check, as the model counts it.
proc input_checks {name ports {checks {setup hold}}} {
  foreach {check path_delay} {setup max hold min} {
    if {$check ni $checks} continue
    set worst ""
    set ends [find_timing_paths -from $ports -path_delay $path_delay -group_path_count 200 -endpoint_path_count 1 \
      -unique_paths_to_endpoint]
    foreach end $ends {
      if {![$end is_check] && !([$end is_path_delay] && [$end target_clk] ne "NULL")} continue
      set data [ns [expr {[[$end path] arrival] - [[[$end path] start_path] arrival]}]]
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
    set value [expr {[ns [[$end path] arrival]] - $edge}]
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

# The read-back's figures, the same on either side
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

# Port groups of the block, for the probes
proc port_groups {} {
  set axi_outputs [get_ports -filter "direction == output" {s_axi_* irq}]
  return [dict create \
    phy [get_ports {phy_*}] \
    s_axi [get_ports -filter "direction == input" {s_axi_*}] \
    scan_in [get_ports {scan_in[*]}] \
    rst_n [get_ports rst_n] \
    axi_rst_n [get_ports axi_rst_n] \
    mpdu [get_ports {mpdu_*}] \
    bmp [get_ports {bmp_*}] \
    s_axi_rdata [get_ports {s_axi_rdata[*]}] \
    s_axi_response [filter_ports $axi_outputs {s_axi_rdata*}] \
    scan_out [get_ports {scan_out[*]}]]
}

# Ports of a set whose names do not match a pattern
proc filter_ports {ports pattern} {
  set kept {}
  foreach port $ports {
    if {![string match $pattern [get_name $port]]} { lappend kept $port }
  }
  return $kept
}

# Every group's figures: latency, input checks, and clock to output both ways
proc measure_groups {options} {
  foreach clock {clk clk_axi} {
    lassign [clock_latency $clock $options] early late
    figure ${clock}_latency_min $early
    figure ${clock}_latency_max $late
  }
  set groups [port_groups]
  foreach name {phy s_axi scan_in} {
    input_checks $name [dict get $groups $name]
  }
  foreach name {rst_n axi_rst_n} {
    input_checks $name [dict get $groups $name] setup
  }
  foreach path_delay {max min} {
    foreach name {mpdu bmp s_axi_rdata s_axi_response scan_out} {
      output_delays $name [dict get $groups $name] $path_delay
    }
  }
}

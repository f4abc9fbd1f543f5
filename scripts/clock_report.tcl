# Clock measurement of one corner

set corner $::env(CLOCK_CORNER)
set database $::env(CLOCK_DB)
set work $::env(CLOCK_WORK)
set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set failed 0

proc say {text} {
  puts "clock_report: $text"
}

proc figure {name value} {
  global corner
  puts [format "FIGURE %s %s %s" $corner $name $value]
}

proc judge {item pass value limit} {
  global corner failed
  set verdict [expr {$pass ? "PASS" : "FAIL"}]
  if {!$pass} { set failed 1 }
  puts [format "CHECK %s %s %s %s (%s)" $corner $verdict $item $value $limit]
}

# Stop on anything that cannot be measured
proc unmeasured {text} {
  puts "CLOCK ERROR: $text"
  exit 2
}

# Liberty of the corner
switch $corner {
  slow {
    set libraries [list $::env(SLOW_LIB) {*}$::env(MACRO_SLOW_LIBS)]
  }
  typical {
    set libraries [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
    foreach master $::env(MACROS) { lappend libraries $sram_dir/lib/${master}_typ_1p20V_25C.lib }
  }
  fast {
    set libraries [list $::env(FAST_LIB) {*}$::env(MACRO_FAST_LIBS)]
  }
  default {
    unmeasured "unknown corner $corner, use slow, typical or fast"
  }
}
foreach library $libraries {
  if {![file readable $library]} { unmeasured "no Liberty file $library" }
}
if {![file readable $database]} { unmeasured "no database $database" }

# Load the database and the corner's views
say "$corner corner, database $database"
read_db $database
foreach library $libraries { read_liberty $library }
suppress_message STA 1062
set block [ord::get_db_block]

# Annotate parasitics
# A SPEF folder holds one file a corner, named by the corner or by the kit's corner of its Liberty. The kit's
# extraction rules are nominal only, so without such a folder every corner gets the same wire parasitics.
set spef ""
set kit_corner [dict get {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C} $corner]
if {[info exists ::env(CLOCK_SPEF_DIR)] && $::env(CLOCK_SPEF_DIR) ne ""} {
  foreach name [list $corner $kit_corner] {
    if {[file readable $::env(CLOCK_SPEF_DIR)/$name.spef]} { set spef $::env(CLOCK_SPEF_DIR)/$name.spef }
  }
  if {$spef eq ""} { unmeasured "no $corner.spef or $kit_corner.spef in $::env(CLOCK_SPEF_DIR)" }
  say "parasitics from $spef"
  read_spef $spef
} elseif {[[[$block findBTerm clk] getNet] getWire] ne "NULL"} {
  set rules $platform_dir/IHP_rcx_patterns.rules
  if {![file readable $rules]} { unmeasured "no extraction rules $rules" }
  say "parasitics extracted with [file tail $rules]"
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $rules
  set spef $work/extracted_$corner.spef
  write_spef $spef
  read_spef $spef
} else {
  say "parasitics estimated from placement"
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}

# Read the functional constraints on the built tree
set ::clock_tree_built 1
read_sdc constraints/rxba_func.sdc
set_propagated_clock [all_clocks]

# Refuse a loaded clock net without parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  unmeasured "unreadable parasitic annotation report"
}
say "$unannotated drivers without parasitics"
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  if {[string first / $name] < 0} {
    set clocked [expr {$name in $clock_ports}]
  } else {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { unmeasured "unannotated driver $name not found" }
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    set clocked [expr {[llength $loads] && [llength [get_property $pin clocks]]}]
  }
  if {$clocked} { unmeasured "the clock net driven by $name has no parasitics" }
}

# Latency midway between early and late arrival, as the port budgets count it
proc latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {abs($early) > 1e3 || abs($late) > 1e3} { unmeasured "no clock arrives at [get_full_name $pin]" }
  return [expr {($early + $late) / 2.0}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}]
}

proc cell_name {pin} {
  return [get_property [get_cells -of_objects $pin] ref_name]
}

# Macro masters of the database
set macro_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} { lappend macro_masters [$master getName] }
  }
}

# Collect the register clock pins of each clock
set sram_pins {}
foreach clock {clk clk_axi} {
  set registers($clock) {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[cell_name $pin] in $macro_masters} {
      if {$clock eq "clk"} { lappend sram_pins $pin }
    } else {
      lappend registers($clock) $pin
    }
  }
  if {![llength $registers($clock)]} { unmeasured "no register on $clock" }
}
foreach clock {clk clk_axi} {
  set latencies {}
  foreach pin $registers($clock) {
    set pin_latency([get_full_name $pin]) [latency $pin]
    lappend latencies $pin_latency([get_full_name $pin])
  }
  set clock_mean($clock) [mean $latencies]
  say [format "%s: %d registers, mean latency %.3f ns, %.3f to %.3f ns" $clock [llength $latencies] \
    $clock_mean($clock) [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]
}
figure clk_latency_ns [format %.3f $clock_mean(clk)]
figure clk_axi_latency_ns [format %.3f $clock_mean(clk_axi)]

# Compare the AXI clock with the core clock
set offset [expr {$clock_mean(clk_axi) - $clock_mean(clk)}]
figure clk_axi_offset_ns [format %+.3f $offset]
judge clk_axi_balance [expr {abs($offset) <= 0.100}] [format %+.3f $offset] "within 0.100 ns of clk"

# Find every SRAM clock pin on clk
set macros [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
if {![llength $macros]} { unmeasured "no RM_IHPSG13 macro in the design" }
set clocked {}
foreach pin $sram_pins { lappend clocked [get_full_name [get_cells -of_objects $pin]] }
foreach macro $macros {
  if {[get_full_name $macro] ni $clocked} { unmeasured "the A_CLK of [get_full_name $macro] is not on clk" }
}

# Measure the lead of each SRAM clock pin and of its capture flip-flops
# A capture flip-flop has its D pin on an A_DOUT net of the macro. Buffers and delay cells that hold repair
# puts on those nets are followed.
set lead_target [expr {[info exists ::env(CLOCK_LEAD_TARGET)] ? $::env(CLOCK_LEAD_TARGET) : 0.50}]
set leads {}
set capture_leads {}
set capture_count 0
set named_count 0
say [format "%-44s %8s %8s %6s %8s %8s" "SRAM clock pin" "latency" "lead" "flops" "capture" "lead"]
foreach pin $sram_pins {
  set macro [get_cells -of_objects $pin]
  set sram_latency [latency $pin]
  set lead [expr {$clock_mean(clk) - $sram_latency}]
  lappend leads $lead
  set flops {}
  set nets {}
  foreach output [get_pins -of_objects $macro -filter "direction == output"] {
    if {[string match A_DOUT* [get_property $output lib_pin_name]]} { lappend nets {*}[get_nets -of_objects $output] }
  }
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set name [get_full_name $cell]
      if {[get_property $load lib_pin_name] eq "D" && [info exists pin_latency($name/CLK)]} {
        lappend flops $name
      } elseif {[regexp {^sg13g2_(buf|dlygate)} [get_property $cell ref_name]]} {
        lappend nets {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      }
    }
  }
  set flops [lsort -unique $flops]
  if {![llength $flops]} { unmeasured "no capture flip-flop on the A_DOUT pins of [get_full_name $macro]" }
  set capture_latencies {}
  foreach name $flops {
    lappend capture_latencies $pin_latency($name/CLK)
    if {[string match -nocase *captur* $name]} { incr named_count }
  }
  incr capture_count [llength $flops]
  set capture_mean [mean $capture_latencies]
  set capture_lead [expr {$capture_mean - $sram_latency}]
  lappend capture_leads $capture_lead
  say [format "%-44s %8.3f %8.3f %6d %8.3f %8.3f" [get_full_name $pin] $sram_latency $lead [llength $flops] \
    $capture_mean $capture_lead]

  # Judge the lead at the slow corner, where it was sized
  if {$corner eq "slow"} {
    judge sram_lead/[get_full_name $macro] [expr {abs($lead - $lead_target) <= 0.100}] [format %.3f $lead] \
      [format "%.2f +- 0.10 ns" $lead_target]
  }
}
say "$capture_count capture flip-flops, $named_count of them named as capture registers"
figure sram_pins [llength $sram_pins]
figure sram_lead_ns [format %.3f [mean $leads]]
figure sram_lead_min_ns [format %.3f [tcl::mathfunc::min {*}$leads]]
figure sram_lead_max_ns [format %.3f [tcl::mathfunc::max {*}$leads]]
figure capture_flops $capture_count
figure capture_lead_ns [format %.3f [mean $capture_leads]]
figure capture_lead_min_ns [format %.3f [tcl::mathfunc::min {*}$capture_leads]]
figure capture_lead_max_ns [format %.3f [tcl::mathfunc::max {*}$capture_leads]]

# Find the port registers of each interface
# Inputs reach their registers' D pins and outputs are reached from their registers' clock pins through
# combinational logic only, since the traversal stops at registers and at constants.
set interfaces {
  phy    {phy_*}           {}
  mpdu   {}                {mpdu_*}
  bmp    {}                {bmp_*}
  s_axi  {s_axi_*}         {s_axi_* irq}
}
foreach {interface inputs outputs} $interfaces {
  set pins {}
  set ports [get_ports -quiet -filter "direction == input" $inputs]
  if {[llength $ports]} {
    foreach endpoint [sta::get_fanout -from $ports -endpoints_only -flat] {
      if {[get_property $endpoint is_port]} continue
      set name [get_full_name [get_cells -of_objects $endpoint]]
      if {[info exists pin_latency($name/CLK)]} { lappend pins $name/CLK }
    }
  }
  set ports [get_ports -quiet -filter "direction == output" $outputs]
  if {[llength $ports]} {
    foreach startpoint [sta::get_fanin -to $ports -startpoints_only -flat] {
      if {[get_property $startpoint is_port]} continue
      if {[info exists pin_latency([get_full_name $startpoint])]} { lappend pins [get_full_name $startpoint] }
    }
  }
  set pins [lsort -unique $pins]
  if {![llength $pins]} { unmeasured "no port register found for the $interface interface" }
  set latencies {}
  foreach name $pins { lappend latencies $pin_latency($name) }
  set group_mean [mean $latencies]
  set low [tcl::mathfunc::min {*}$latencies]
  set high [tcl::mathfunc::max {*}$latencies]
  say [format "%-6s port registers: %4d, latency %.3f to %.3f ns, mean %.3f ns" $interface [llength $pins] \
    $low $high $group_mean]
  figure ${interface}_registers [llength $pins]
  figure ${interface}_insertion_ns [format %.3f $group_mean]
  figure ${interface}_skew_ns [format %.3f [expr {$high - $low}]]
}

say "$corner done"
exit $failed

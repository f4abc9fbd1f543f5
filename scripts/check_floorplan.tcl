# Floorplan and scan check of the placed rxba block

set flow_dir $::env(FLOW_DIR)
set placed [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$flow_dir/place.odb"}]
set entering [expr {[info exists ::env(FLOORPLAN_ODB)] ? $::env(FLOORPLAN_ODB) : "$flow_dir/floorplan.odb"}]
set failures 0
puts "check_floorplan: $placed"

# Print one check's verdict
proc result {name ok text} {
  global failures
  puts "[expr {$ok ? "PASS" : "FAIL"}]: $name: $text"
  if {!$ok} { incr failures }
}

proc microns {value} { ord::dbu_to_microns $value }

# Tell whether a length is a whole number of pitches
proc on_grid {length pitch} {
  set steps [expr {$length / $pitch}]
  expr {abs($steps - round($steps)) < 1e-6}
}

read_db $placed
source flow/outline.tcl
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# Utilization of the netlist entering the floorplan
# The target is 52%. The outline grows in steps of one cache entry (50 um of width, 2% of the core area), so the
# figure must lie within 2 points of the target.
set entering_db [odb::dbDatabase_create]
odb::read_db $entering_db $entering
set cell_area 0.0
set macro_area 0.0
foreach inst [[[$entering_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
result utilization [expr {abs($utilization - 52.0) <= 2.0}] [format \
  "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), target 52 +/- 2" $utilization $cell_area $macro_area $core_area]

# Outline
set outline_ok [expr {abs([microns [$die dx]] - $die_width) < 0.001 && abs([microns [$die dy]] - $die_height) < 0.001 &&
  abs([microns [$core xMin]] - $core_x) < 0.001 && abs([microns [$core yMin]] - $core_y) < 0.001}]
result outline $outline_ok [format "die %.2f x %.2f um, core at (%.2f, %.2f), %d cache entries" \
  [microns [$die dx]] [microns [$die dy]] [microns [$core xMin]] [microns [$core yMin]] $cache_entries]

# Macros: one per table entry, at its row, column and orientation
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
result macro_count [expr {[llength $macros] == [llength $macro_table] / 4}] "[llength $macros] macros"
set grid [[$block getTech] getManufacturingGrid]
foreach {pattern master row column} $macro_table {
  set found {}
  foreach inst $macros {
    if {[string match "*${pattern}*" [$inst getName]] && [[$inst getMaster] getName] eq $master} { lappend found $inst }
  }
  if {[llength $found] != 1} {
    result macro/$pattern 0 "[llength $found] instances of $master"
    continue
  }
  set inst [lindex $found 0]
  set box [$inst getBBox]
  set x [microns [$box xMin]]
  set y [microns [$box yMin]]
  set want_x [expr {$core_x + ($column eq "west" ? $west_x : $east_x)}]
  set want_y [expr {$core_y + [lindex $row_y [expr {$row - 1}]]}]
  set want_orientation [expr {$row % 2 ? "MX" : "R0"}]
  set problems {}
  if {abs($x - $want_x) > 0.001 || abs($y - $want_y) > 0.001} { lappend problems [format "at (%.2f, %.2f), plan (%.2f, %.2f)" $x $y $want_x $want_y] }
  if {[$inst getOrient] ne $want_orientation} { lappend problems "orientation [$inst getOrient], plan $want_orientation" }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend problems "off the manufacturing grid" }
  if {![on_grid [expr {$x - $core_x}] $site_width] || ![on_grid [expr {$y - $core_y}] $row_height]} { lappend problems "off the site and row grid" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "outside the core"
  }
  if {[$inst getPlacementStatus] ne "LOCKED"} { lappend problems "status [$inst getPlacementStatus]" }

  # Signal pins must face the row's channel: up in odd rows, down in even rows
  set pin_y 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK} || [$iterm getNet] eq "NULL"} continue
    set pin_y [expr {$pin_y + [microns [[$iterm getBBox] yMin]]}]
    incr pins
  }
  set pin_side [expr {$pins && $pin_y / $pins > ($y + [microns [$box getDY]] / 2) ? "up" : "down"}]
  set want_side [expr {$row % 2 ? "up" : "down"}]
  if {$pin_side ne $want_side} { lappend problems "pins face $pin_side, plan $want_side" }
  result macro/$pattern [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems ", "] : \
    [format "row %d %s %s, pins %s" $row $column $want_orientation $want_side]}]
}

# Macros overlap nothing, and no cell enters a macro's halo
set overlaps 0
foreach first $macros {
  foreach second $macros {
    set a [$first getBBox]
    set b [$second getBBox]
    if {$first ne $second && [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      incr overlaps
    }
  }
}
result macro_overlap [expr {$overlaps == 0}] "[expr {$overlaps / 2}] overlapping pairs"
set halo_dbu [ord::microns_to_dbu $halo]
set keepouts {}
foreach macro $macros {
  set box [$macro getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
    [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}] [$macro getName]]
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set cell [$inst getBBox]
  set x0 [$cell xMin]
  set y0 [$cell yMin]
  set x1 [$cell xMax]
  set y1 [$cell yMax]
  foreach keepout $keepouts {
    lassign $keepout left bottom right top name
    if {$x1 > $left && $x0 < $right && $y1 > $bottom && $y0 < $top} {
      if {$intruders < 5} { puts "  [$inst getName] within $halo um of $name" }
      incr intruders
    }
  }
}
result macro_halo [expr {$intruders == 0}] "$intruders cells within $halo um of a macro"

# Pin sides: edge, and the span along it
set die_x [microns [$die xMax]]
set die_y [microns [$die yMax]]
set middle [expr {$core_x + $passage_x}]
set pin_rules [list \
  {phy_*} west 0 $die_y \
  {mpdu_*} east [expr {$die_y / 2}] $die_y \
  {bmp_*} east [expr {$die_y / 5}] [expr {$die_y * 4 / 5}] \
  {s_axi_* irq} north 0 $die_x \
  {clk clk_axi rst_n axi_rst_n test_mode scan_en} north [expr {$middle - 100}] [expr {$middle + 100}] \
  {scan_in*} south 0 [expr {$core_x + $west_zone}] \
  {scan_out*} south [expr {$core_x + $east_zone_x}] $die_x]
set placed_pins 0
foreach {patterns edge low high} $pin_rules {
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set match 0
    foreach pattern $patterns { if {[string match $pattern $name]} { set match 1 } }
    if {!$match} continue
    incr count
    incr placed_pins
    set box [$bterm getBBox]
    set x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
    set y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2}]
    switch $edge {
      west { set ok [expr {[$box xMin] == [$die xMin]}]; set along $y }
      east { set ok [expr {[$box xMax] == [$die xMax]}]; set along $y }
      north { set ok [expr {[$box yMax] == [$die yMax]}]; set along $x }
      south { set ok [expr {[$box yMin] == [$die yMin]}]; set along $x }
    }
    if {!$ok || $along < $low || $along > $high} { lappend wrong [format "%s at (%.1f, %.1f)" $name $x $y] }
  }
  result pins/[lindex $patterns 0] [expr {$count > 0 && ![llength $wrong]}] [expr {[llength $wrong] ? \
    "[llength $wrong] of $count off the $edge edge span: [lrange $wrong 0 3]" : \
    [format "%d pins on the %s edge between %.0f and %.0f um" $count $edge $low $high]}]
}

# Routing layers: signals on Metal1 to Metal5, supply pins on TopMetal2
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set wrong {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne "TopMetal2"} { lappend wrong "[$bterm getName] on $layer" }
      } elseif {$layer ni $signal_layers} {
        lappend wrong "[$bterm getName] on $layer"
      }
    }
  }
}
set flow_layers "$::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)"
if {$::env(MAX_ROUTING_LAYER) ne "Metal5"} { lappend wrong "flow routes signals on $flow_layers" }
result routing_layers [expr {![llength $wrong]}] [expr {[llength $wrong] ? [lrange $wrong 0 5] : \
  "signal pins and flow on $flow_layers, supply pins on TopMetal2"}]

# Scan: every flip-flop is a scan flip-flop
set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^sg13g2_(s?df|dl[hl])} [$master getName]]} continue
  if {[$master findMTerm SCD] ne "NULL"} {
    lappend scan_flops $inst
  } else {
    lappend plain [$inst getName]
  }
}
result scan_replaced [expr {![llength $plain] && [llength $scan_flops]}] \
  "[llength $scan_flops] scan flip-flops, [llength $plain] others [lrange $plain 0 3]"

# Follow a net through buffers to the scan inputs and ports that it reaches
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      }
    }
  }
  return $found
}

# Find the clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    set net [$input getNet]
  }
  return ""
}

# Scan chains: 8 of them, 7 on clk and 1 on clk_axi, each from scan_in[k] to scan_out[k]
set chained [dict create]
set chain_clocks {}
for {set index 0} {$index < 8} {incr index} {
  set name "chain $index"
  set bterm [$block findBTerm "scan_in\[$index\]"]
  set problems {}
  set length 0
  set clocks {}
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  while {$net ne "NULL"} {
    set loads [scan_loads $net]
    set flops [lsearch -all -inline -index 0 $loads flop]
    set ports [lsearch -all -inline -glob -index 1 [lsearch -all -inline -index 0 $loads port] {scan_out*}]
    if {[llength $flops] == 1 && ![llength $ports]} {
      set flop [lindex $flops 0 1]
      if {[dict exists $chained [$flop getName]]} { lappend problems "loops at [$flop getName]"; break }
      dict set chained [$flop getName] $index
      incr length
      set clock [clock_root [$flop findITerm CLK]]
      if {$clock ni $clocks} { lappend clocks $clock }
      set net [[$flop findITerm Q] getNet]
    } elseif {![llength $flops] && $ports eq [list [list port "scan_out\[$index\]"]]} {
      break
    } else {
      lappend problems "[llength $flops] scan inputs and ports {[lsearch -all -inline -index 0 $loads port]} after $length flip-flops"
      break
    }
  }
  if {$net eq "NULL"} { lappend problems "ends after $length flip-flops" }
  if {$length == 0} { lappend problems "not stitched" }
  if {[llength $clocks] > 1} { lappend problems "mixes clocks $clocks" }
  lappend chain_clocks [lindex $clocks 0]
  result scan/$name [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems ", "] : \
    "$length flip-flops on [lindex $clocks 0]"}]
}
set want_clocks [list clk clk clk clk clk clk clk clk_axi]
result scan/clocks [expr {$chain_clocks eq $want_clocks}] "chain clocks $chain_clocks"
result scan/coverage [expr {[dict size $chained] == [llength $scan_flops]}] \
  "[dict size $chained] of [llength $scan_flops] scan flip-flops on a chain"

# Scan enable reaches every scan flip-flop, through buffers only
proc from_scan_enable {net} {
  global enable_nets
  set name [$net getName]
  if {![dict exists $enable_nets $name]} {
    set driver ""
    foreach term [$net getITerms] { if {[$term isOutputSignal]} { set driver [$term getInst] } }
    if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] scan_en] >= 0} {
      dict set enable_nets $name 1
    } elseif {$driver ne "" && [regexp {^sg13g2_buf} [[$driver getMaster] getName]]} {
      dict set enable_nets $name [from_scan_enable [[$driver findITerm A] getNet]]
    } else {
      dict set enable_nets $name 0
    }
  }
  dict get $enable_nets $name
}
set enable_nets [dict create]
set enabled 0
foreach inst $scan_flops {
  set net [[$inst findITerm SCE] getNet]
  if {$net ne "NULL" && [from_scan_enable $net]} { incr enabled }
}
result scan/enable [expr {$enabled == [llength $scan_flops]}] "$enabled of [llength $scan_flops] scan enables on scan_en"

puts "check_floorplan: $failures failed"
if {$failures} { exit 1 }

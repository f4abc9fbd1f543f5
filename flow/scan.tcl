# Scan chain stitching

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Find the clock port behind a clock pin, through clock gates and buffers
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

# Tell whether a pin is driven straight from a block port
proc from_port {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return 0 }
  expr {[llength [[$iterm getNet] getBTerms]] > 0}
}

# Collect the scan flip-flops by clock
set domains [dict create clk {} clk_axi {}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] eq "NULL"} continue
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $domains $root]} { error "[$inst getName] is clocked from '$root'" }
  set location [$inst getLocation]
  dict lappend domains $root [list [lindex $location 0] [lindex $location 1] $inst]
}

# Split the core clock's flip-flops into 7 bands from south to north, and keep the AXI clock's as one chain
set chains {}
set flops [lsort -integer -index 1 [dict get $domains clk]]
set count [llength $flops]
for {set band 0} {$band < 7} {incr band} {
  set first [expr {$band * $count / 7}]
  set last [expr {($band + 1) * $count / 7 - 1}]
  lappend chains [lsort -integer -index 0 [lrange $flops $first $last]]
}
lappend chains [lsort -integer -index 0 [dict get $domains clk_axi]]

foreach chain $chains index {0 1 2 3 4 5 6 7} {
  # End no chain on a synchronizer's first stage, whose input comes straight from a pin
  set tail [lindex $chain end 2]
  if {[from_port $tail D] || [from_port $tail RESET_B]} {
    set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
  }

  # Thread the chain from scan_in to scan_out
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach flop $chain {
    set inst [lindex $flop 2]
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect $previous
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    set previous [$output getNet]
  }

  # Move scan_out off its tie cell onto the chain's last output
  set port [$block findBTerm "scan_out\[$index\]"]
  set tied [$port getNet]
  $port disconnect
  $port connect $previous
  set loads 0
  foreach term [$tied getITerms] {
    if {[$term isInputSignal]} { incr loads }
  }
  if {!$loads && ![llength [$tied getBTerms]]} {
    foreach term [$tied getITerms] { odb::dbInst_destroy [$term getInst] }
    odb::dbNet_destroy $tied
  }
  step [format "scan chain %d on %s: %d flip-flops" $index [expr {$index < 7 ? "clk" : "clk_axi"}] [llength $chain]]
}

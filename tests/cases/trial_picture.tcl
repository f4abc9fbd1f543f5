# Pictures of the trial top
set out_dir $::env(TRIAL_DIR)
read_db $out_dir/trial.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set outline [[$block findInst u_rxba] getBBox]

# Frame the block edge behind a group of top pins, where their wires reach the block pins
proc pin_area {names} {
  global block dbu outline
  set boxes [lmap name $names {[$block findBTerm $name] getBBox}]
  set xlo [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set ylo [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set xhi [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set yhi [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  set side [expr {3 * $dbu}]
  set depth [expr {6 * $dbu}]
  if {$yhi > [$outline yMax]} {
    set edge [$outline yMax]
    set area [list [expr {$xlo - $side}] [expr {$edge - $depth}] [expr {$xhi + $side}] [expr {$edge + $depth}]]
  } else {
    set edge [$outline xMax]
    set area [list [expr {$edge - $depth}] [expr {$ylo - $side}] [expr {$edge + $depth}] [expr {$yhi + $side}]]
  }
  lmap value $area {expr {$value / double($dbu)}}
}

# Show the named layers alone, so that the block's obstructions on them show their openings
proc only_layers {names} {
  set options {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
      lappend options -display_option [list Layers/[$layer getName] [expr {[$layer getName] in $names}]]
    }
  }
  return $options
}

# Draw the north clock and reset group and an east bitmap group
save_image -area [pin_area {scan_en clk axi_rst_n rst_n test_mode clk_axi}] -width 500 {*}[only_layers Metal2] \
  $out_dir/north.png
set east_group {bmp_agreement[1] bmp_agreement[2] bmp_agreement[3] bmp_agreement[4] bmp_agreement[5] bmp_agreement[6]
  bmp_agreement[7] bmp_agreement[8]}
save_image -area [pin_area $east_group] -width 500 {*}[only_layers Metal3] $out_dir/east.png

# Draw the west ends of the lowest straps
set west_area [list 0 [expr {[$outline yMin] / double($dbu) + 20}] [expr {[$outline xMin] / double($dbu) + 40}] \
  [expr {[$outline yMin] / double($dbu) + 100}]]
save_image -area $west_area -width 500 {*}[only_layers {TopMetal1 TopVia2 TopMetal2}] $out_dir/west.png
puts "trial: pictures in $out_dir"

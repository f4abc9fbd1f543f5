# Cell table of a database
# One line a cell: name, master, place, kind (cell, fill or macro), area in um2, and role.
set flow_dir $::env(FLOW_DIR)
set stage $::env(TABLE_STAGE)
read_db $flow_dir/$stage.odb

# Return whether a delay cell leads, alone or through more delay cells, to an SRAM pin
proc feeds_sram {inst} {
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} { return 0 }
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[[$load getMaster] isBlock]} { return 1 }
    if {[string match sg13g2_dlygate* [[$load getMaster] getName]] && [feeds_sram $load]} { return 1 }
  }
  return 0
}

# Name what a cell does
proc cell_role {inst} {
  set master [$inst getMaster]
  set cell [$master getName]
  set name [$inst getName]
  if {[$master isBlock]} { return sram }
  if {[string match sg13g2_fill_* $cell] || [string match sg13g2_decap_* $cell]} { return fill }
  if {$cell eq "sg13g2_antennanp"} { return antenna }
  if {[string match sg13g2_tie* $cell]} { return tie }
  if {[string match *lgcp* $cell]} { return clock }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return clock
    }
  }
  if {[$master isSequential]} { return register }
  if {[string match sg13g2_dlygate* $cell]} { return [expr {[feeds_sram $inst] ? "sram_hold" : "hold"}] }
  if {[regexp {^(wire|fanout|rebuffer|max_length|load_slew|split|input|output|eco_)} $name]} { return repair }
  return logic
}

set out [open $flow_dir/$stage.cells w]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  set role [cell_role $inst]
  set kind [expr {$role eq "sram" ? "macro" : ($role eq "fill" ? "fill" : "cell")}]
  set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  puts $out [list [$inst getName] [$master getName] $x $y $kind $area $role]
}
close $out

# Scan share: each scan flop's area over its plain twin's
set db [ord::get_db]
set plain [$db findMaster sg13g2_dfrbpq_1]
set scan [$db findMaster sg13g2_sdfrbpq_1]
set extra [expr {([$scan getWidth] - [$plain getWidth]) * [$scan getHeight] / 1.0e6}]
puts "flow: cell table $flow_dir/$stage.cells; a scan flop takes $extra um2 over its plain twin"

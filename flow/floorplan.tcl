# Floorplan of the rxba block
source flow/setup.tcl

step "read the netlist"
load_design synth
read_constraints

# Remove the mapper's buffers
remove_buffers

step "outline"
source flow/outline.tcl
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
step [format "die %.2f x %.2f um, core %.2f x %.2f um, %d cache entries" \
  $die_width $die_height $core_width $core_height $cache_entries]

# Routing tracks on the cell grid
# Vertical layers at the site width and horizontal ones at a ninth of the row height, so cell pins sit on tracks.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing

step "scan replacement"
# Swap every flip-flop for its scan twin before the power grid exists, since scan_replace fails on a database with one.
scan_replace

# Spread the tie cells
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tiehi/L_HI]

step "macros"
set block [ord::get_db_block]
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend blocks $inst }
}
if {[llength $blocks] != [expr {[llength $macro_table] / 4}]} {
  error "found [llength $blocks] macros, the table has [expr {[llength $macro_table] / 4}]"
}
foreach {pattern master row column} $macro_table {
  set found {}
  foreach inst $blocks {
    if {[string match "*${pattern}*" [$inst getName]] && [[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} { error "$pattern: [llength $found] instances of $master" }
  set inst [lindex $found 0]
  set x [expr {$core_x + ($column eq "west" ? $west_x : $east_x)}]
  set y [expr {$core_y + [lindex $row_y [expr {$row - 1}]]}]
  set orientation [expr {$row % 2 ? "MX" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus LOCKED
  step [format "%-22s row %d %-4s %-2s at (%.2f, %.2f)" $pattern $row $column $orientation $x $y]
}

step "blockages"
# Cut the rows under each macro and its halo
cut_rows -halo_width_x $halo -halo_width_y $halo

# Block the 10 um gaps between word pairs
set field_west [expr {$core_x + $west_x - $halo}]
set field_east [expr {$core_x + $east_x + $macro_width + $halo}]
foreach row {2 4} {
  set bottom [expr {$core_y + [lindex $row_y [expr {$row - 1}]] + $macro_height}]
  set top [expr {$core_y + [lindex $row_y $row]}]
  create_blockage -region [list $field_west $bottom $field_east $top]
}

# Hold the channel mouths below full density
set narrow_width [ord::dbu_to_microns [[[ord::get_db] findMaster $narrow_master] getWidth]]
# Cells of the west and east zones would otherwise spill into the channel ends and crowd the capture banks.
foreach row {1 3 5} {
  set bottom [expr {$core_y + [lindex $row_y [expr {$row - 1}]] + $macro_height + $halo}]
  set top [expr {$core_y + [lindex $row_y $row] - $halo}]
  set east_end [expr {$field_east - $halo}]
  if {$row == 5} { set east_end [expr {$core_x + $east_x + $narrow_width}] }
  create_blockage -region [list $field_west $bottom [expr {$field_west + 40}] $top] -max_density 50
  create_blockage -region [list [expr {$east_end - 20}] $bottom [expr {$east_end + 20}] $top] -max_density 50
}

step "pins"
source flow/pins.tcl
place_pins -hor_layers Metal3 -ver_layers Metal2

step "power grid"
source flow/pdn.tcl

# Report the utilization of the netlist entering the floorplan
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}
set core_area [expr {$core_width * $core_height}]
step [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]

write_db $flow_dir/floorplan.odb

# Layout picture of the lost-event interrupt ECO
# The picture shows the macros, the pins and only the cells that the ECO added, since the image writer of a batch
# session cannot highlight a selection. The database is changed in this session only and never written.
read_db $::env(FLOW_DIR)/final.odb
set block [ord::get_db_block]

# Read the start's cells
set start [dict create]
set table [open $::env(FLOW_DIR)/start.cells]
while {[gets $table line] >= 0} {
  dict set start [lindex $line 0] 1
}
close $table

# Drop every standard cell that the start has, and all fill
set kept 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  if {[dict exists $start [$inst getName]] || [string match sg13g2_fill* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  } else {
    incr kept
  }
}
puts "picture: $kept new cells drawn"

# Mark each new cell with a blockage 30 um square, which the writer draws, so that a cell of a few microns shows
set half [ord::microns_to_dbu 15]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  odb::dbBlockage_create $block [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
}

# Hide the wires
set hidden {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} { lappend hidden -display_option [list Layers/[$layer getName] false] }
}
save_image -width 1000 {*}$hidden $::env(PICTURE_FILE)

# Layout picture of the lost-event interrupt ECO
# The cells that the ECO added are highlighted over the routed block, with the rails and straps hidden.
read_db $::env(FLOW_DIR)/final.odb
set block [ord::get_db_block]

# Read the start's cells
set start [dict create]
set table [open $::env(FLOW_DIR)/start.cells]
while {[gets $table line] >= 0} {
  dict set start [lindex $line 0] 1
}
close $table

# Highlight every standard cell that the start lacks, fill aside
set marked 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] || [string match sg13g2_fill* [[$inst getMaster] getName]]} continue
  select -type Inst -name $name -highlight 0
  incr marked
}
puts "picture: $marked new cells highlighted"

set hidden {}
foreach layer {Metal1 Metal5 TopMetal1 TopMetal2} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -width 1000 {*}$hidden $::env(PICTURE_FILE)

# Placement fences

# The SRAMs block Metal1 to Metal4, so a net can cross a macro row only in the passage or in the west and east zones.
# The placer does not see that blockage: it pulls cells into the channels and the north band next to the words that
# they join, and the router then finds no vertical track across the rows. Exclusive fences hold the logic that serves
# one channel's macros in that channel, the front end in the west zone, and the scoreboard with its shifter, stream
# and the MPDU output in the east zone. The AXI side, the configuration and the aging stay free in the north band and
# the pocket east of rows 5 and 6.
set block [ord::get_db_block]

# Fence boxes
set field_west [expr {$core_x + $west_x}]
set field_east [expr {$core_x + $east_x + $macro_width}]
set narrow_east [expr {$core_x + $east_x + [ord::dbu_to_microns [[[ord::get_db] findMaster $narrow_master] getWidth]]}]
set core_top [expr {$core_y + $core_height}]
set core_right [expr {$core_x + $core_width}]
proc row_bottom {row} { expr {$::core_y + [lindex $::row_y [expr {$row - 1}]]} }
proc row_top {row} { expr {[row_bottom $row] + $::macro_height} }

# One box for each fence, since global placement spreads a fence's cells over the bounding box of all its boxes
set channel_west [expr {$field_west - $halo}]
set fence_boxes [dict create \
  channel_b [list $channel_west [expr {[row_top 1] + $halo}] [expr {$field_east + $halo}] [expr {[row_bottom 2] - $halo}]] \
  channel_a [list $channel_west [expr {[row_top 3] + $halo}] [expr {$field_east + $halo}] [expr {[row_bottom 4] - $halo}]] \
  channel_c [list $channel_west [expr {[row_top 5] + $halo}] [expr {$narrow_east + $halo}] [expr {[row_bottom 6] - $halo}]] \
  west [list $core_x $core_y $channel_west $core_top] \
  east [list [expr {$field_east + $halo}] $core_y $core_right $core_top]]

dict for {fence box} $fence_boxes {
  set region [odb::dbRegion_create $block $fence]
  $region setRegionType EXCLUSIVE
  lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  odb::dbGroup_create $region $fence
}

# Assign cells by unit
# Tie cells carry the name of the cell that they feed, so they follow it. Synthesis also names the gates ahead of a
# register after it, so the channel rules match the registers and their ties exactly. The way select and the gate
# ahead of each write-back flip-flop are added below by their nets.
set word_channel {0 channel_a 1 channel_a 2 channel_b 3 channel_b}
array set fence_of {}
set writeback_fenced 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[regexp {^u_scoreboard\.u_bitmap_way[01]_word([0-3])\.} $name -> word]} {
    set fence_of($name) [dict get $word_channel $word]
  } elseif {[regexp {^u_scoreboard\.u_(agr|state)_way[01]\.} $name] || [string match u_scoreboard.u_lookup.* $name]} {
    set fence_of($name) channel_c
  } elseif {[regexp {^u_scoreboard\.gen_bitmap_capture\\\[[01]\\\]\.captured_row\\\[([0-9]+)\\\]\$_DFF_P_(_[0-9]+)?$} $name -> bit]} {
    set fence_of($name) [dict get $word_channel [expr {$bit / 64}]]
  } elseif {[regexp {^u_scoreboard\.gen_writeback_word\\\[([0-3])\\\]\.(writeback_word\\\[[0-9]+\\\]\$_SDFF_P[NP]0_|u_writeback_gate\.u_cell)(_[0-9]+)?$} $name -> word cell tie]} {
    set fence_of($name) [dict get $word_channel $word]
    if {[string match writeback_word* $cell] && $tie eq ""} { incr writeback_fenced }
  } elseif {[regexp {^u_scoreboard\.u_(config|aging)\.} $name]} {
    continue
  } elseif {[regexp {^(u_scoreboard|u_mpdu_out)\.} $name]} {
    set fence_of($name) east
  } elseif {[regexp {^(u_phy_rx|u_delimiter_hunter|u_fcs_check|u_header_parse)\.} $name]} {
    set fence_of($name) west
  }
}

# Add the way select, which drives the row window
for {set bit 0} {$bit < 256} {incr bit} {
  set net [$block findNet "u_scoreboard.row_window\\\[$bit\\\]"]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} { error "fences: no driver of u_scoreboard.row_window\[$bit\]" }
  set fence_of([[[$net getFirstOutput] getInst] getName]) [dict get $word_channel [expr {$bit / 64}]]
}

# Add the last gate ahead of each write-back flip-flop, which clears the word for an ADD
foreach inst [$block getInsts] {
  if {![regexp {^u_scoreboard\.gen_writeback_word\\\[([0-3])\\\]\.writeback_word\\\[[0-9]+\\\]\$} [$inst getName] -> word]} continue
  set data [$inst findITerm D]
  if {$data eq "NULL"} continue
  set driver [[$data getNet] getFirstOutput]
  if {$driver ne "NULL"} { set fence_of([[$driver getInst] getName]) [dict get $word_channel $word] }
}

# Fail on a fence that matched nothing, or on write-back flip-flops left out, since a renamed register would
# silently empty it
if {$writeback_fenced != 256} { error "fences: $writeback_fenced of the 256 write-back flip-flops matched" }
set count [dict create]
foreach name [array names fence_of] {
  [$block findGroup $fence_of($name)] addInst [$block findInst $name]
  dict incr count $fence_of($name)
}
foreach fence [dict keys $fence_boxes] {
  if {![dict exists $count $fence]} { error "fences: no cells for $fence" }
  step [format "fence %s: %d cells" $fence [dict get $count $fence]]
}

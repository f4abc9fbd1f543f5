# Block outline and macro field

# Core cell grid
set site_width 0.48
set row_height 3.78

# Round a length to a whole number of pitches
proc snap {length pitch {mode round}} {
  set steps [expr {$length / $pitch}]
  switch $mode {
    ceil { set count [expr {ceil($steps - 1e-6)}] }
    floor { set count [expr {floor($steps + 1e-6)}] }
    default { set count [expr {round($steps)}] }
  }
  return [expr {round($count * $pitch * 1000) / 1000.0}]
}

# Macro sizes from the kit
set wide_master RM_IHPSG13_1P_256x64_c2_bm_bist
set narrow_master RM_IHPSG13_1P_256x32_c2_bm_bist
set wide_macro [[ord::get_db] findMaster $wide_master]
set macro_width [ord::dbu_to_microns [$wide_macro getWidth]]
set macro_height [ord::dbu_to_microns [$wide_macro getHeight]]

# Zones and spacings of the plan, in um
# The core starts 21 sites and 3 rows in from the die edge, so that sites and rows fall on the routing tracks.
set core_x [expr {21 * $site_width}]
set core_y [expr {3 * $row_height}]
# The front end fills about a quarter of a 300 um west zone, so the other 100 um of the plan's 400 go east.
set west_zone 300.0
set halo 20.0
set passage 40.0
set channel 110.0
set gap 10.0
set north_band 190.0

# East zone width follows the window cache
# With 4 entries the re-pipelined RTL enters the floorplan with about 620,000 um2 of cells (scan flip-flops and ties
# included), so 582 um of east zone brings the cells and macros to 52% of the core. The cache, shifter, stream and
# write-back registers then fill about two thirds of the east zone before the tree and repair. Each further entry
# adds about 26,000 um2 of cells and gets 50 um.
set cache_entries $::env(CACHE_ENTRIES)
set east_zone [expr {582.0 + 50.0 * ($cache_entries - 4)}]

# Macro columns, from the core's west edge
set west_x [snap [expr {$west_zone + $halo}] $site_width]
set east_x [snap [expr {$west_x + $macro_width + $passage}] $site_width]
set passage_x [expr {($west_x + $macro_width + $east_x) / 2.0}]
set east_zone_x [expr {$east_x + $macro_width + $halo}]

# Macro rows, from the core's south edge
# Row 1 sits on the core edge. A channel separates the rows of one word pair, a gap the pairs.
set row_y [list 0.0]
foreach space [list $channel $gap $channel $gap $channel] {
  set below [lindex $row_y end]
  lappend row_y [snap [expr {$below + $macro_height + $space}] $row_height]
}

# Core and die
# Width: the west zone, both macro columns with the passage and halos, and the east zone.
# Height: the six rows and the north band, down to whole rows.
set core_width [snap [expr {$east_zone_x + $east_zone}] $site_width ceil]
set core_height [snap [expr {[lindex $row_y end] + $macro_height + $north_band}] $row_height floor]
set die_width [expr {round(($core_width + 2 * $core_x) * 1000) / 1000.0}]
set die_height [expr {round(($core_height + 2 * $core_y) * 1000) / 1000.0}]

# Macro placement table: instance pattern, master, row, column
# Odd rows are mirrored (MX) so their pins face up, even rows stay R0 with pins down, so each pair faces one channel.
set macro_table [list \
  u_bitmap_way1_word2 $wide_master 1 west \
  u_bitmap_way1_word3 $wide_master 1 east \
  u_bitmap_way0_word2 $wide_master 2 west \
  u_bitmap_way0_word3 $wide_master 2 east \
  u_bitmap_way1_word0 $wide_master 3 west \
  u_bitmap_way1_word1 $wide_master 3 east \
  u_bitmap_way0_word0 $wide_master 4 west \
  u_bitmap_way0_word1 $wide_master 4 east \
  u_agr_way1 $wide_master 5 west \
  u_state_way1 $narrow_master 5 east \
  u_agr_way0 $wide_master 6 west \
  u_state_way0 $narrow_master 6 east]

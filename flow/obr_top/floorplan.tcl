set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_bottom [ord::dbu_to_microns [$die yMin]]
set die_top [ord::dbu_to_microns [$die yMax]]

set part [[ord::get_db] findMaster obr_part]
set part_width [ord::dbu_to_microns [$part getWidth]]
set part_height [ord::dbu_to_microns [$part getHeight]]
set margin 5.0
set channel 12.0
set spine 60.0

# POWER INTENT
if { [file exists $::env(TOP_UPF)] } {
  read_upf -file $::env(TOP_UPF)
} else {
  utl::warn FLW 910 "No power intent in $::env(TOP_UPF); domains are not recorded in the database."
}

# OUTLINE CHECK
# config.mk sizes the die from the partition's LEF. This catches a die set by
# hand or a LEF that changed after the die was read.
set need_width [expr { 2 * $margin + 4 * $part_width + 3 * $channel }]
set need_height [expr { 2 * $margin + 2 * $part_height + $spine }]
set die_width [expr { $die_right - $die_left }]
set die_height [expr { $die_top - $die_bottom }]
if { abs($need_width - $die_width) > 0.1 || abs($need_height - $die_height) > 0.1 } {
  utl::error FLW 911 [format "Partitions of %.3f x %.3f um need a die of %.3f x %.3f um, not %.3f x %.3f." \
    $part_width $part_height $need_width $need_height $die_width $die_height]
}

# PARTITIONS
# North row faces the spine as drawn (R0), south row is flipped (MX) so that
# both pin edges face the spine. Switched partitions take the east half.
# Every column starts on a track of the partition's pin layer, so its pins
# stay on track, and is rounded west, so no channel grows past 12 um.
set pin_layer [[lindex [[lindex [[lindex [$part getMTerms] 0] getMPins] 0] getGeometry] 0] getTechLayer]
lassign [[$block findTrackGrid $pin_layer] getGridPatternX 0] origin count track_pitch

proc track_below { x pitch } {
  return [ord::dbu_to_microns [expr { [ord::microns_to_dbu $x] / $pitch * $pitch }]]
}

set row_bottom [expr { $die_bottom + $margin }]
set north_bottom [expr { $row_bottom + $part_height + $spine }]
set left [track_below [expr { $die_left + $margin + [ord::dbu_to_microns $track_pitch] }] $track_pitch]
foreach {north south} {u_part_0 u_part_2 u_part_1 u_part_3 u_part_4 u_part_6 u_part_5 u_part_7} {
  place_macro -macro_name $north -location [list $left $north_bottom] -orientation R0 -exact
  place_macro -macro_name $south -location [list $left $row_bottom] -orientation MX -exact
  set left [track_below [expr { $left + $part_width + $channel }] $track_pitch]
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    $inst setPlacementStatus FIRM
  }
}

# SPINE GEOMETRY
proc edge { name side } {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [ord::dbu_to_microns [$box $side]]
}
set spine_bottom [edge u_part_2 yMax]
set spine_top [edge u_part_0 yMin]
set boundary_centre [expr { ([edge u_part_1 xMax] + [edge u_part_4 xMin]) / 2 }]

# Block an area to cells and remove the rows under it, keeping the parts of
# each row on either side. The placer sees only the blockage and the
# legalizer only the rows, so both are needed.
proc keep_cells_out { box } {
  create_blockage -region $box
  lassign [lmap value $box { ord::microns_to_dbu $value }] left bottom right top
  foreach row [[ord::get_db_block] getRows] {
    set bbox [$row getBBox]
    if { [$bbox yMax] <= $bottom || [$bbox yMin] >= $top
         || [$bbox xMax] <= $left || [$bbox xMin] >= $right } {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set start [$bbox xMin]
    set sites [$row getSiteCount]
    set west_sites [expr { max(0, ($left - $start) / $site_width) }]
    set east_first [expr { ($right - $start + $site_width - 1) / $site_width }]
    foreach {name first count} [list [$row getName]_w 0 $west_sites \
                                     [$row getName]_e $east_first [expr { $sites - $east_first }]] {
      if { $count > 0 } {
        odb::dbRow_create [ord::get_db_block] $name $site \
          [expr { $start + $first * $site_width }] [$bbox yMin] [$row getOrient] HORIZONTAL $count $site_width
      }
    }
    odb::dbRow_destroy $row
  }
}

# KEEP-OUT
# The voltage and process monitor sits on the south edge of the spine at the
# domain boundary. No cells and no M1 to M7 wiring may enter it.
set keepout [list [expr { $boundary_centre - 20.0 }] $spine_bottom \
  [expr { $boundary_centre + 20.0 }] [expr { $spine_bottom + 40.0 }]]
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] \
    {*}[lmap value $keepout { ord::microns_to_dbu $value }]
}
keep_cells_out $keepout

# CORRIDOR
# The east-bound and west-bound spine runs over the keep-out on M2, M4 and
# M6, so no cell stands there.
set corridor [list [lindex $keepout 0] [lindex $keepout 3] [lindex $keepout 2] $spine_top]
keep_cells_out $corridor

# MARGINS
# The core reaches into the die margin, so keep cells out of what is left
# of it.
keep_cells_out [list $die_left $die_bottom $die_right [edge u_part_2 yMin]]
keep_cells_out [list $die_left [edge u_part_0 yMax] $die_right $die_top]
keep_cells_out [list $die_left $spine_bottom [edge u_part_0 xMin] $spine_top]
keep_cells_out [list [edge u_part_5 xMax] $spine_bottom $die_right $spine_top]

# CHANNELS
# Channels between partitions carry wiring only. Two north halves keep their
# rows: the one below the control pins holds those ports' buffers, and the
# boundary channel holds the clock root buffers.
foreach {west east} {u_part_0 u_part_1 u_part_1 u_part_4 u_part_4 u_part_5} {
  set channel_left [edge $west xMax]
  set channel_right [edge $east xMin]
  set south_half [list $channel_left [edge u_part_2 yMin] $channel_right $spine_bottom]
  keep_cells_out $south_half
  if { $west == "u_part_4" } {
    set north_half [list $channel_left $spine_top $channel_right [edge u_part_0 yMax]]
    keep_cells_out $north_half
  }
}


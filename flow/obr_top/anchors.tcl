set block [ord::get_db_block]

proc edge { name side } {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [ord::dbu_to_microns [$box $side]]
}

# SPINE STAGES
# The register stages of the spine are anchored at fixed places, so that
# each long crossing runs register to register. The placer left alone
# spreads a stage along the whole path, and its region fences diverge here.
# Stage 1 stands below the control pins, stage 2 and the second return stage
# west of the keep-out, stage 3, the third return stage and the east copies
# of the isolation and clock enables east of it. The port registers (feed and
# own-order skid entries, the update 1 port register) take 90 um of the
# spine from 20 um east of the west edge, and merge 0 the next 90 um. The
# first 20 um hold only the port buffers, so that the 716 west pins on M4
# and M6 can reach them: with registers and hold buffers up to the edge,
# detailed routing left 256 violations within 10 um of the pins
# (top_route_4). Merge 0's output
# registers, which drive the update 0 port, stand with the port registers:
# 90 to 180 um from the west edge they were clocked up to 74 ps after the
# mean of the port registers, against 55.6 ps allowed (signoff_top_2), and
# their output path missed setup by 18 ps. Left free, the
# east copies settle near the sequencer, 200 um west of the keep-out.
# With merge 0 and the port registers together in the first 80 um, that
# stretch held half of the spine's cells at up to 49% of its area, and
# detailed routing left 2,659 of its 3,057 violations there (top_route_2).
# The stages either side of the keep-out take only the rows beside the
# corridor above it. Spread over the whole spine, half of their crossings
# started level with the keep-out, and global routing took them over the
# south partitions, whose views leave no track there (439 of the first run's
# 695 overflows).
set spine_bottom [edge u_part_2 yMax]
set spine_top [edge u_part_0 yMin]
set west_end [edge u_part_0 xMin]
set control_centre [expr { ([edge u_part_0 xMax] + [edge u_part_1 xMin]) / 2 }]
set boundary_centre [expr { ([edge u_part_1 xMax] + [edge u_part_4 xMin]) / 2 }]
set keepout_left [expr { $boundary_centre - 20.0 }]
set keepout_right [expr { $boundary_centre + 20.0 }]
set corridor_bottom [expr { $spine_bottom + 40.0 }]
set anchors [list \
  [list [expr { $west_end + 20.0 }] [expr { $west_end + 110.0 }] $spine_bottom $spine_top] \
    {u_upd1_port.* g_feed*.u_feed_steer.entry_q* u_own_steer.entry_q* u_merge_0.out_*} \
  [list [expr { $west_end + 110.0 }] [expr { $west_end + 200.0 }] $spine_bottom $spine_top] {u_merge_0.*} \
  [list [expr { $control_centre - 20.0 }] [expr { $control_centre + 20.0 }] $spine_bottom $spine_top] {u_stage_1.*} \
  [list [expr { $keepout_left - 45.0 }] [expr { $keepout_left - 5.0 }] $corridor_bottom $spine_top] \
    {u_stage_2.* u_return_2.*} \
  [list [expr { $keepout_right + 5.0 }] [expr { $keepout_right + 45.0 }] $corridor_bottom $spine_top] \
    {u_stage_3.* u_return_3.* iso_east_q* group_clk_en_east_q* venue_clk_en_east_q*}]

# Rows of the spine that overlap a span, from south to north.
proc spine_rows { left right bottom top } {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if { [ord::dbu_to_microns [$box yMin]] < $bottom || [ord::dbu_to_microns [$box yMax]] > $top
         || [ord::dbu_to_microns [$box xMax]] <= $left || [ord::dbu_to_microns [$box xMin]] >= $right } {
      continue
    }
    lappend rows $row
  }
  return [lsort -command { apply {{a b} { expr { [[$a getBBox] yMin] - [[$b getBBox] yMin] } }} } $rows]
}

# Place each flip-flop of the modules on a free site of the span, one row
# after another, so that the stage fills the spine's height evenly. Each
# keeps its own width free beside it, because repair may upsize it later
# and the legalizer does not move firm cells.
# A register anchored by an earlier span keeps its place.
set anchored [dict create]
foreach {span patterns} $anchors {
  lassign [lmap value [lrange $span 0 1] { ord::microns_to_dbu $value }] left right
  set rows [spine_rows {*}$span]
  set taken {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] ni {NONE UNPLACED} } {
      set box [$inst getBBox]
      if { [$box xMax] > $left && [$box xMin] < $right } {
        lappend taken [list [$box xMin] [$box yMin] [$box xMax]]
      }
    }
  }
  set cursor {}
  foreach row $rows {
    dict set cursor $row [expr { max($left, [[$row getBBox] xMin]) }]
  }
  set flops {}
  foreach pattern $patterns {
    foreach inst [$block getInsts] {
      if { [dict exists $anchored [$inst getName]] } {
        continue
      }
      if { [string match $pattern [$inst getName]] && [[$inst getMaster] isSequential] } {
        dict set anchored [$inst getName] 1
        lappend flops $inst
      }
    }
  }
  if { [llength $flops] == 0 } {
    utl::error FLW 912 "No registers match $patterns to anchor."
  }
  # Registers are spread over the span's width, a few to each row, so that
  # the stage does not pack against the span's west end. Packed there, merge 0
  # and the feed buffers put 4,249 cells in the first 25 um of the spine, and
  # global routing overflowed at the west pins.
  set per_row [expr { int(ceil(double([llength $flops]) / [llength $rows])) }]
  set step [expr { int(0.95 * ($right - $left) / $per_row) }]
  set index 0
  foreach inst $flops {
    set width [[$inst getMaster] getWidth]
    set footprint [expr { 2 * $width }]
    set placed 0
    for { set tries 0 } { $tries < [llength $rows] && !$placed } { incr tries } {
      set row [lindex $rows [expr { ($index + $tries) % [llength $rows] }]]
      set y [[$row getBBox] yMin]
      set site [[$row getSite] getWidth]
      set origin [[$row getBBox] xMin]
      set x [dict get $cursor $row]
      set x [expr { $origin + (($x - $origin + $site - 1) / $site) * $site }]
      set end [expr { min($right, [[$row getBBox] xMax]) }]
      while { $x + $footprint <= $end } {
        set clear 1
        foreach box $taken {
          lassign $box other_left other_bottom other_right
          if { $other_bottom == $y && $x < $other_right && $other_left < $x + $footprint } {
            set clear 0
            set x [expr { $origin + (($other_right - $origin + $site - 1) / $site) * $site }]
            break
          }
        }
        if { $clear } {
          $inst setOrient [$row getOrient]
          $inst setLocation $x $y
          $inst setPlacementStatus FIRM
          lappend taken [list $x $y [expr { $x + $footprint }]]
          dict set cursor $row [expr { $x + max($footprint, $step) }]
          set placed 1
          break
        }
      }
    }
    if { !$placed } {
      utl::error FLW 913 "No free site for [$inst getName] in its span."
    }
    incr index
  }
  utl::info FLW 914 "Anchored [llength $flops] registers of $patterns."
}

# CLOCK GATES
# Each partition's clock gate stands in the spine row next to the partition's
# clock pin. Left free, the placer put the east gates beside the enable
# registers at the keep-out, and the gated clocks of venues 5 and 7 ran 300 um.
foreach inst [$block getInsts] {
  if { ![regexp {^g_venue\\?\[(\d+)\\?\]\.u_clock_gate\.} [$inst getName] -> venue] } {
    continue
  }
  if { ![[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set pin [[$block findInst u_part_$venue] findITerm clk_core]
  set pin_box [$pin getBBox]
  set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
  set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]

  # The spine row that touches the pin's edge of the partition
  set best ""
  set best_distance 1e18
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box xMin] > $pin_x || [$box xMax] < $pin_x } {
      continue
    }
    set distance [expr { min(abs([$box yMin] - $pin_y), abs([$box yMax] - $pin_y)) }]
    if { $distance < $best_distance } {
      set best $row
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    utl::error FLW 915 "No row beside the clock pin of u_part_$venue."
  }
  set box [$best getBBox]
  set site [[$best getSite] getWidth]
  set origin [$box xMin]
  set width [[$inst getMaster] getWidth]
  set x [expr { $origin + (($pin_x - $width / 2 - $origin) / $site) * $site }]

  # Step away from taps and anchored cells in that row
  set moved 1
  while { $moved } {
    set moved 0
    foreach other [$block getInsts] {
      if { $other eq $inst || [$other getPlacementStatus] in {NONE UNPLACED} } {
        continue
      }
      set other_box [$other getBBox]
      if { [$other_box yMin] != [$box yMin] } {
        continue
      }
      if { $x < [$other_box xMax] && [$other_box xMin] < $x + $width } {
        set x [expr { $origin + (([$other_box xMax] - $origin + $site - 1) / $site) * $site }]
        set moved 1
      }
    }
  }
  $inst setOrient [$best getOrient]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus FIRM
  utl::info FLW 916 [format "Clock gate of venue %d at %.2f %.2f, beside the pin at %.2f %.2f." $venue \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]]
}

# CLAMP INPUTS
# The net from each output of a switched partition to its clamp carries no
# buffer, so that no always-on cell sees the floating pin while VDD_SW is
# off. Repair put 217 buffers on 142 of the 404 clamp inputs of top_route_4.
set held 0
foreach part {u_part_4 u_part_5 u_part_6 u_part_7} {
  foreach iterm [[$block findInst $part] getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isOutputSignal] || $net eq "NULL" } {
      continue
    }
    $net setDoNotTouch 1
    incr held
  }
}
utl::info FLW 926 "$held switched partition outputs held unbuffered to their clamps."

# CLAMP PLACES
# Each clamp stands in the spine beside its partition output pin, so that its
# unbuffered input net is a few microns long, and its output net, which repair
# may buffer, carries the run along the spine. Left to the placer, the clamps
# of u_part_5 and u_part_7 settled beside their loads up to 399 um from the
# pins, and their inputs slewed up to 961 ps at SS (signoff_top_7); moved there
# in an ECO, they left the isolation enable's tree behind (-1.0 ns of setup,
# top_route_6). Fixed from the floorplan on, the enable's tree is built to
# them by repair like any other fanout. The rows within 2.5 um of the
# partition edge are left out for the reason given under scan port buffers.
# Each clamp keeps its own width free beside it for a later resize.
set clamp_master_width [[[ord::get_db] findMaster AND2x2_ASAP7_75t_R] getWidth]
set clamps_by_part [dict create]
foreach inst [$block getInsts] {
  if { ![regexp {^g_venue\\?\[(\d+)\\?\]\.g_east\.g_clamp\\?\[(\d+)\\?\]\.u_clamp\.u_and$} [$inst getName] -> venue bit] } {
    continue
  }
  set net [[$inst findITerm A] getNet]
  set driver ""
  if { $net ne "NULL" } {
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] && [[$iterm getInst] getName] eq "u_part_$venue" } {
        set driver $iterm
      }
    }
  }
  if { $driver eq "" } {
    utl::error FLW 950 "Clamp [$inst getName] is not driven by a pin of u_part_$venue."
  }
  set pin_box [$driver getBBox]
  dict lappend clamps_by_part $venue [list $inst [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }] \
                                            [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]]
}
set clamp_count 0
set clamp_worst 0
dict for {venue clamps} $clamps_by_part {
  set part_box [[$block findInst u_part_$venue] getBBox]
  set edge_y [ord::dbu_to_microns [$part_box yMin]]
  set left [expr { [ord::dbu_to_microns [tcl::mathfunc::min {*}[lmap c $clamps {lindex $c 1}]]] - 10.0 }]
  set right [expr { [ord::dbu_to_microns [tcl::mathfunc::max {*}[lmap c $clamps {lindex $c 1}]]] + 10.0 }]
  if { abs($edge_y - $spine_top) < 0.01 } {
    set band_rows [lreverse [spine_rows $left $right [expr { $spine_top - 5.0 }] [expr { $spine_top - 2.5 }]]]
  } else {
    set band_rows [spine_rows $left $right [expr { $spine_bottom + 2.5 }] [expr { $spine_bottom + 5.0 }]]
  }
  if { [llength $band_rows] == 0 } {
    utl::error FLW 951 "No spine row beside the outputs of u_part_$venue."
  }
  # Sites taken in the band's rows
  set taken [dict create]
  foreach row $band_rows {
    dict set taken [[$row getBBox] yMin] {}
  }
  foreach other [$block getInsts] {
    if { [$other getPlacementStatus] in {NONE UNPLACED} || [[$other getMaster] isBlock] } {
      continue
    }
    set box [$other getBBox]
    if { [dict exists $taken [$box yMin]] } {
      dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  foreach clamp [lsort -integer -index 1 $clamps] {
    lassign $clamp inst pin_x pin_y
    set target [expr { $pin_x - $clamp_master_width / 2 }]
    set best ""
    set best_cost 1e18
    set row_index 0
    foreach row $band_rows {
      set box [$row getBBox]
      set y [$box yMin]
      set site [[$row getSite] getWidth]
      set origin [$box xMin]
      set start [expr { $origin + (($target - $origin) / $site) * $site }]
      # Nearest free place either side of the pin, within 20 um
      foreach direction {1 -1} {
        set x $start
        while { abs($x - $target) < [ord::microns_to_dbu 20.0] } {
          set clear [expr { $x >= $origin && $x + 2 * $clamp_master_width <= [$box xMax] }]
          foreach interval [dict get $taken $y] {
            lassign $interval other_left other_right
            if { $x < $other_right && $other_left < $x + 2 * $clamp_master_width } {
              set clear 0
              break
            }
          }
          if { $clear } {
            set cost [expr { abs($x - $target) + $row_index * [$box dy] }]
            if { $cost < $best_cost } {
              set best [list $x $y [$row getOrient]]
              set best_cost $cost
            }
            break
          }
          set x [expr { $x + $direction * $site }]
        }
      }
      incr row_index
    }
    if { $best eq "" } {
      utl::error FLW 952 "No free site beside the pin of [$inst getName]."
    }
    lassign $best x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend taken $y [list $x [expr { $x + 2 * $clamp_master_width }]]
    set distance [expr { abs($x + $clamp_master_width / 2 - $pin_x) + abs($y - $pin_y) }]
    set clamp_worst [expr { max($clamp_worst, $distance) }]
    incr clamp_count
  }
}
utl::info FLW 953 [format "%d clamps beside their partition pins, the farthest %.2f um from its pin." \
  $clamp_count [ord::dbu_to_microns $clamp_worst]]

# SCAN PORT BUFFERS
# The partitions' scan ports sit on the north edge above the control channel,
# and their nets run to every partition's spine edge. Repair dropped their
# repeaters along a Steiner path on the die's north margin, over u_part_1,
# where the rows hold no cell; legalized to both ends of that run, the
# repeaters left 226 um of wire between them and the worst slews of
# signoff_top_6 (757 ps, scan_in[28] to [30] and the east clamps' scan
# outputs). Each of these nets gets a buffer at the spine's top edge below
# the control channel, so that the vertical part runs in the channel and the
# rest along the spine. The buffers keep their place; their nets stay free
# for repair (a dont-touch buffer stops the resizer on its input net,
# RSZ-3006).
set mouth_ports {}
foreach bterm [$block getBTerms] {
  if { [regexp {^scan_(in|out)\[(\d+)\]$} [$bterm getName] -> direction bit] && $bit < 32 } {
    lappend mouth_ports [list $bterm $direction $bit]
  }
}
set mouth_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]
set mouth_width [expr { 2 * [$mouth_master getWidth] }]
set mouth_left [ord::microns_to_dbu [expr { $control_centre - 15.0 }]]
set mouth_right [ord::microns_to_dbu [expr { $control_centre + 15.0 }]]
set mouth_taken {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] ni {NONE UNPLACED} } {
    set box [$inst getBBox]
    if { [$box xMax] > $mouth_left && [$box xMin] < $mouth_right } {
      lappend mouth_taken [list [$box xMin] [$box yMin] [$box xMax]]
    }
  }
}
# Free sites from the spine's top row down, each twice the buffer's width.
# The rows within the partitions' 2 um halo are left out: their rails reach
# the grid only through the channel, and the solver read over 100 mV of drop
# at buffers placed there (top_ir_4).
set mouth_sites {}
foreach row [lreverse [spine_rows [expr { $control_centre - 15.0 }] [expr { $control_centre + 15.0 }] \
                         [expr { $spine_top - 8.0 }] [expr { $spine_top - 2.5 }]]] {
  set y [[$row getBBox] yMin]
  set site [[$row getSite] getWidth]
  set origin [[$row getBBox] xMin]
  set x [expr { $origin + ((max($mouth_left, $origin) - $origin + $site - 1) / $site) * $site }]
  set end [expr { min($mouth_right, [[$row getBBox] xMax]) }]
  while { $x + $mouth_width <= $end && [llength $mouth_sites] < [llength $mouth_ports] } {
    set clear 1
    foreach box $mouth_taken {
      lassign $box other_left other_bottom other_right
      if { $other_bottom == $y && $x < $other_right && $other_left < $x + $mouth_width } {
        set clear 0
        set x [expr { $origin + (($other_right - $origin + $site - 1) / $site) * $site }]
        break
      }
    }
    if { $clear } {
      lappend mouth_sites [list $x $y [$row getOrient]]
      set x [expr { $x + $mouth_width }]
    }
  }
}
if { [llength $mouth_sites] < [llength $mouth_ports] } {
  utl::error FLW 927 "[llength $mouth_sites] free sites below the control channel for [llength $mouth_ports] scan port buffers."
}
foreach port $mouth_ports site $mouth_sites {
  lassign $port bterm direction bit
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    utl::error FLW 928 "Scan port [$bterm getName] has no net."
  }
  set buffer [odb::dbInst_create $block $mouth_master "scan_port_buffer_$direction$bit"]
  set new_net [odb::dbNet_create $block "scan_port_buffered_$direction$bit"]
  if { $direction eq "in" } {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $new_net
    }
  } else {
    $bterm disconnect
    $bterm connect $new_net
    $net rename "scan_port_raw_out$bit"
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  lassign $site x y orient
  $buffer setOrient $orient
  $buffer setLocation $x $y
  $buffer setPlacementStatus FIRM
}
utl::info FLW 929 "[llength $mouth_ports] scan port buffers below the control channel."

# BOUNDARY CHANNEL
# The channel between u_part_1 and u_part_4 holds no logic of its own, and
# its rows above and below the spine reach the grid only through the
# channel's few M5 straps: two BUFx24 clock buffers that the tree builder
# left in its first row above the spine read the top's worst VDD drop, 1.99%
# against 1.8% (signoff_top_7). Those rows are removed, with their tap and
# end cells, so that no cell can be placed there.
set channel_left [ord::microns_to_dbu [expr { [edge u_part_1 xMax] - 0.01 }]]
set channel_right [ord::microns_to_dbu [expr { [edge u_part_4 xMin] + 0.01 }]]
set channel_bottom [ord::microns_to_dbu $spine_bottom]
set channel_top [ord::microns_to_dbu $spine_top]
set channel_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box xMin] >= $channel_left && [$box xMax] <= $channel_right
       && ([$box yMin] >= $channel_top || [$box yMax] <= $channel_bottom) } {
    lappend channel_rows $row
  }
}
if { [llength $channel_rows] == 0 } {
  utl::error FLW 954 "No row of the boundary channel outside the spine."
}
set channel_cells 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  foreach row $channel_rows {
    set row_box [$row getBBox]
    if { [$box yMin] == [$row_box yMin] && [$box xMin] >= [$row_box xMin] && [$box xMax] <= [$row_box xMax] } {
      if { ![string match {PHY_EDGE*} [$inst getName]] && ![string match {TAP*} [$inst getName]] } {
        utl::error FLW 955 "[$inst getName] stands in a boundary channel row."
      }
      odb::dbInst_destroy $inst
      incr channel_cells
      break
    }
  }
}
foreach row $channel_rows {
  odb::dbRow_destroy $row
}
utl::info FLW 956 [format "%d boundary channel rows outside the spine removed, with %d tap and end cells." \
  [llength $channel_rows] $channel_cells]

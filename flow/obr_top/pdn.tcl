source [file join [file dirname [info script]] bumps.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set switched {u_part_4 u_part_5 u_part_6 u_part_7}

# SUPPLY NETS
# The switched partitions' VDD pins join VDD_SW. That rule comes first, and
# any earlier VDD connection of those pins is undone, because the first
# matching rule wins.
foreach name $switched {
  set iterm [[$block findInst $name] findITerm VDD]
  if { [$iterm isConnected] } {
    $iterm disconnect
  }
}
add_global_connection -net VDD_SW -inst_pattern {^u_part_[4-7]$} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SW

# M9 FINGERS
# M9 is at most 2 um wide, so the top mesh is made of fingers. The west half
# repeats VDD and VSS every 6.25 um, and the east half VDD_SW, VSS and VDD
# every 10 um, 3.25 um apart, so every 16 um bump pad covers a finger of its
# own net. The fingers are phased by the feed points in the bump map.
set boundary [expr { ([ord::dbu_to_microns [[[$block findInst u_part_1] getBBox] xMax]]
                      + [ord::dbu_to_microns [[[$block findInst u_part_4] getBBox] xMin]]) / 2 }]
set finger 2.0
set west_nets {VDD VSS}
set west_period 6.25
set west_step 3.125
set east_nets {VDD_SW VSS VDD}
set east_period 10.0
set east_step 3.25

set feeds {}
dict for {net list} [read_bumps $::env(BUMP_MAP)] {
  foreach point [concat {*}$list] {
    set x [lindex $point 0]
    dict lappend feeds [expr { $x < $boundary ? "west" : "east" }] [list $net $x]
  }
}

# Offset of the first finger group of a half from the core's west edge, the
# spacing that puts each net's fingers on its feed points, and the number of
# groups that fit between low and high.
proc finger_pattern { half nets period step low high } {
  upvar feeds feeds finger width core_left core_left
  set phase ""
  foreach entry [dict get $feeds $half] {
    lassign $entry net x
    set slot [lsearch $nets $net]
    if { $slot < 0 } {
      utl::error FLW 923 "$net has a bump over the $half half, which carries no $net fingers."
    }
    set start [expr { $x - $slot * $step }]
    set start [expr { $start - floor($start / $period) * $period }]
    if { $phase == "" } {
      set phase $start
    } elseif { abs($start - $phase) > 0.001 } {
      utl::error FLW 920 "Feed point of $net at $x um is off the $half half's finger pattern."
    }
  }
  set first [expr { $phase + ceil(($low + $width / 2 - $phase) / $period) * $period }]
  set last_span [expr { ([llength $nets] - 1) * $step + $width / 2 }]
  set groups [expr { int(floor(($high - $last_span - $first) / $period)) + 1 }]
  return [list [expr { $first - $core_left }] [expr { $step - $width }] $groups]
}

lassign [finger_pattern west $west_nets $west_period $west_step $core_left [expr { $boundary - 0.5 }]] \
  west_offset west_spacing west_groups
lassign [finger_pattern east $east_nets $east_period $east_step [expr { $boundary + 0.5 }] $core_right] \
  east_offset east_spacing east_groups

# M7 STRAPS
# Sign-off's solver draws each partition's current at the middle of its M6
# pins, so the M7 pitch is set to put a strap group on every partition's
# centre line: 21 pitches between neighbouring centres. A group is seven
# straps, VSS on the line and 1.4 um either side of it, and the partition's
# own supply 0.7 and 2.1 um either side. With VDD and VSS 2.7 um off the
# line the partitions' M6 pins carried 55% of the VDD drop and 51% of the
# VSS drop, and each further pair of straps beside the line took 0.9 to
# 1.5 mV off its net's drop, mostly in M8 and M9.
# Over the east half VDD keeps a strap 2.8 um west of each group for the
# spine.
# The straps of a group stand 0.156 um apart. pdngen drops a strap that
# comes within about 0.145 um of another net's strap, twice the LEF's M7
# spacing, and gives no message.
set centre [expr { ([ord::dbu_to_microns [[[$block findInst u_part_0] getBBox] xMin]]
                    + [ord::dbu_to_microns [[[$block findInst u_part_0] getBBox] xMax]]) / 2 - $core_left }]
set centre_step [expr { [ord::dbu_to_microns [[[$block findInst u_part_1] getBBox] xMin]]
                        - [ord::dbu_to_microns [[[$block findInst u_part_0] getBBox] xMin]] }]
# The pitch is rounded to the 1 nm grid, as pdngen rounds it, so that the
# straps placed from the two halves' offsets stay 0.7 um apart.
set m7_pitch [expr { round($centre_step / 21.0 * 1000) / 1000.0 }]
set m7_offset [expr { $centre - floor(($centre - 2.7) / $m7_pitch) * $m7_pitch }]
set m7_west [expr { int(floor(($boundary - $core_left - $m7_offset) / $m7_pitch)) + 1 }]
set m7_east [expr { int(floor(($core_right - $core_left - $m7_offset - 0.544) / $m7_pitch)) - $m7_west + 1 }]
set m7_spacing [expr { $m7_pitch - 0.544 }]

# TOP GRID
# Rails and M5 and M6 straps in the spine, M7 straps over the whole die that
# join the partitions' M6 pins, and the M8 and M9 mesh. VDD_SW straps stay
# over the east half, where pdngen trims its M8 straps, as they connect
# nothing further west.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 1.5 \
  -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.5 \
  -nets {VDD VSS}
# Each channel between partition columns gets one more M5 pair, 4.8 um from
# its west edge, about midway between the 10.8 um pattern's straps in every
# channel. With the one pair of that pattern 7.3 um into the control channel,
# two BUFx24 clock buffers 2 um into it read 1.82% of VDD drop in a channel
# whose other cells read less than 1.8% (signoff_top_7).
set column_pitch [expr { [ord::dbu_to_microns [[[$block findInst u_part_1] getBBox] xMin]]
                         - [ord::dbu_to_microns [[[$block findInst u_part_0] getBBox] xMin]] }]
set channel_offset [expr { [ord::dbu_to_microns [[[$block findInst u_part_0] getBBox] xMax]] + 4.8 - $core_left }]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $column_pitch -offset $channel_offset \
  -nets {VDD VSS}
foreach shift {-1.4 0 1.4} {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing $m7_spacing -pitch $m7_pitch \
    -offset [expr { $m7_offset + $shift }] -nets {VSS}
}
foreach shift {-2.1 -0.7 0.7 2.1} {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing $m7_spacing -pitch $m7_pitch \
    -offset [expr { $m7_offset + $shift }] -number_of_straps $m7_west -nets {VDD}
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing $m7_spacing -pitch $m7_pitch \
    -offset [expr { $m7_offset + $m7_west * $m7_pitch + $shift }] -number_of_straps $m7_east -nets {VDD_SW}
}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing $m7_spacing -pitch $m7_pitch \
  -offset [expr { $m7_offset + $m7_west * $m7_pitch - 2.8 }] -number_of_straps $m7_east -nets {VDD}
add_pdn_stripe -grid core -layer M8 -width $finger -spacing 1.0 -pitch 9.0 -offset 1.5 \
  -nets {VDD VSS VDD_SW}
add_pdn_stripe -grid core -layer M9 -width $finger -spacing $west_spacing -pitch $west_period \
  -offset $west_offset -number_of_straps $west_groups -nets $west_nets
add_pdn_stripe -grid core -layer M9 -width $finger -spacing $east_spacing -pitch $east_period \
  -offset $east_offset -number_of_straps $east_groups -nets $east_nets
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Via arrays at the default cut pitch break the deck's spacing on V6 to V8.
# The V7 and V8 arrays fill each crossing, since capped at 4 by 4 they
# carried 8% of the top's drop.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# Their M6 supply pins join the M7 straps above them.
define_pdn_grid -name partitions -macro -cells obr_part -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

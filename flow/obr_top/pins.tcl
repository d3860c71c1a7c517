set block [ord::get_db_block]
set die [$block getDieArea]
set part [[ord::get_db] findMaster obr_part]
if { $part == "NULL" } {
  utl::error FLW 901 "obr_part has no LEF view; the partition abstract is missing."
}
set part_width [ord::dbu_to_microns [$part getWidth]]
set part_height [ord::dbu_to_microns [$part getHeight]]
set margin 5.0
set channel 12.0
set spine 60.0

proc port_bits { pattern } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if { [string match $pattern $name] } {
      lappend names $name
    }
  }
  return [lsort -dictionary $names]
}

# Snap a coordinate to the routing track of a layer in the given axis.
proc on_track { layer_name axis value } {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if { $axis == "y" } {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  set dbu [ord::microns_to_dbu $value]
  return [ord::dbu_to_microns [expr { $origin + round(double($dbu - $origin) / $step) * $step }]]
}

# Spread pins evenly over a span, alternating between two layers.
proc spread_pins { names edge low high layers } {
  set count [llength $names]
  set step [expr { ($high - $low) / $count }]
  set die [[ord::get_db_block] getDieArea]
  for { set i 0 } { $i < $count } { incr i } {
    set layer [lindex $layers [expr { $i % [llength $layers] }]]
    set along [expr { $low + ($i + 0.5) * $step }]
    set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
    switch $edge {
      west {
        set x [ord::dbu_to_microns [$die xMin]]
        set y [on_track $layer y $along]
        set size [list 0.4 $width]
      }
      north {
        set x [on_track $layer x $along]
        set y [ord::dbu_to_microns [$die yMax]]
        set size [list $width 0.4]
      }
    }
    place_pin -pin_name [lindex $names $i] -layer $layer -location [list $x $y] \
      -pin_size $size -force_to_die_boundary
  }
}

# WEST EDGE
# North row streams at the top of the spine, south row streams at the bottom,
# and own orders and updates between them.
set spine_low [expr { [ord::dbu_to_microns [$die yMin]] + $margin + $part_height }]
set spine_high [expr { $spine_low + $spine }]

set west {}
foreach stream {0 2} {
  lappend west feed${stream}_valid feed${stream}_ready {*}[port_bits feed${stream}_data*]
}
lappend west own_valid own_ready {*}[port_bits own_data*]
# clk_core enters in the middle of the spine, among the registers it clocks.
# From the north edge the tree builder put its upper buffers at the mouths of
# the channels above the partitions, and the registers were clocked 1 ns late.
lappend west clk_core
foreach output {0 1} {
  lappend west upd${output}_valid {*}[port_bits upd${output}_data*]
}
foreach stream {3 1} {
  lappend west feed${stream}_valid feed${stream}_ready {*}[port_bits feed${stream}_data*]
}
spread_pins [lreverse $west] west [expr { $spine_low + 0.5 }] [expr { $spine_high - 0.5 }] {M4 M6}

# NORTH EDGE, CONTROL
# Above the channel between u_part_0 and u_part_1, where the APB block and
# the sequencer sit in the spine below.
set control_low [expr { [ord::dbu_to_microns [$die xMin]] + $margin + $part_width }]
set control_high [expr { $control_low + $channel }]

set north {clk_apb rst_apb_n apb_psel apb_penable apb_pwrite}
lappend north {*}[port_bits apb_paddr*] {*}[port_bits apb_pwdata*]
lappend north {*}[port_bits apb_prdata*] apb_pready apb_pslverr
lappend north rst_core_n pwr_good test_mode scan_en
lappend north {*}[port_bits scan_in*] {*}[port_bits scan_out*]
spread_pins $north north [expr { $control_low + 0.5 }] [expr { $control_high - 0.5 }] {M5 M7}

# A port left out of the lists above stops the flow here.
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { [$bterm getFirstPinPlacementStatus] == "NONE" } {
    utl::error FLW 902 "Port [$bterm getName] has no place on the die edge."
  }
}

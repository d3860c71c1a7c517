# SCAN INPUT HOLD
# A scan input that misses hold by less than the margin gets a buffer in
# front of that pin alone, so the launching register's other loads keep
# their timing. Each round adds at most one buffer to a pin.
proc repair_scan_hold { margin rounds } {
  set master BUFx2_ASAP7_75t_R
  set added 0
  for { set round 1 } { $round <= $rounds } { incr round } {
    set paths [find_timing_paths -path_delay min -to [get_pins -hierarchical */SI] -slack_max $margin \
                 -group_path_count 100000 -endpoint_path_count 1]
    if { [llength $paths] == 0 } {
      break
    }
    # Endpoints are read before the first buffer goes in (see repair_port_hold).
    set endpoints [lmap path $paths { get_property $path endpoint }]
    foreach pin $endpoints {
      set inst [[sta::sta_to_db_pin $pin] getInst]
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell $master -load_pins [list $pin] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name scan_hold_$added -net_name scan_hold_net_$added
      incr added
    }
    utl::info FLW 930 "Scan hold round $round: [llength $paths] scan inputs under $margin ps buffered."
    if { $::scan_hold_parasitics ne "" } {
      estimate_parasitics {*}$::scan_hold_parasitics
    }
  }
  utl::info FLW 931 "Scan hold: $added buffers."
}

# PORT INPUT HOLD
# Input ports count from the mean arrival, so with 5% OCV on a 550 ps tree
# their hold misses by up to 45 ps at the fast corner even with the port
# registers balanced. The delay goes beside the register, as one hold cell
# sized to the miss, so that no field of buffers grows at the pins: HB1xp67
# gives about 12 ps there and HB4xp67 about 35. Most port registers load
# through a gate that also takes the valid's enable decode, which has no
# setup slack to give, so the cell goes on the gate input that the short
# path enters rather than on D. A cell never takes more than the pin's setup
# slack above setup_floor: HB4xp67 costs up to 140 ps at SS and HB1xp67
# about 35, and an HB4xp67 put on the own-order enable decode left setup at
# -33 ps (top_route_6). Where neither fits, the resizer's hold repair, which
# weighs setup, takes the endpoint.
proc repair_port_hold { pins margin rounds { setup_floor 20 } } {
  set cost [dict create HB4xp67_ASAP7_75t_R 140 HB1xp67_ASAP7_75t_R 35]
  set added 0
  set skipped 0
  for { set round 1 } { $round <= $rounds } { incr round } {
    set paths [find_timing_paths -path_delay min -to $pins -slack_max $margin \
                 -group_path_count 100000 -endpoint_path_count 1]
    if { [llength $paths] == 0 } {
      break
    }
    # Every path is read before the first cell goes in: a path object read
    # after insert_buffer has changed the netlist can crash the timer
    # (signal 11 in PathExpanded at the tree stage of top_route_8).
    set misses {}
    foreach path $paths {
      set pin [get_property $path endpoint]
      set path_pins [lmap point [get_property $path points] { get_property $point pin }]
      if { [llength $path_pins] >= 4 } {
        set gate_input [lindex $path_pins end-2]
        set gate [[sta::sta_to_db_pin $gate_input] getInst]
        if { ![is_register $gate] && [llength [get_pins -of_objects [get_cells -of_objects $gate_input] -filter "direction==input"]] > 1 } {
          set pin $gate_input
        }
      }
      lappend misses [list $pin [expr { $margin - [get_property $path slack] }]]
    }
    foreach entry $misses {
      lassign $entry pin miss
      set setup [get_property $pin slack_max]
      set master ""
      foreach candidate [expr { $miss > 12 ? {HB4xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R} : {HB1xp67_ASAP7_75t_R} }] {
        if { $setup - [dict get $cost $candidate] >= $setup_floor } {
          set master $candidate
          break
        }
      }
      if { $master eq "" || [[[sta::sta_to_db_pin $pin] getNet] isDoNotTouch] } {
        incr skipped
        continue
      }
      set inst [[sta::sta_to_db_pin $pin] getInst]
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell $master -load_pins [list $pin] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name port_hold_$added -net_name port_hold_net_$added
      incr added
    }
    utl::info FLW 932 "Port hold round $round: [llength $paths] port register inputs under $margin ps delayed."
    if { $::scan_hold_parasitics ne "" } {
      estimate_parasitics {*}$::scan_hold_parasitics
    }
  }
  utl::info FLW 933 "Port hold: $added hold cells, $skipped endpoint rounds left to the resizer for want of setup slack."
}

# D pins of the registers that capture the feed and own-order inputs
proc port_input_pins {} {
  set pins {}
  foreach name [dict keys [port_registers [ord::get_db_block] [port_names inputs] {}]] {
    lappend pins {*}[get_pins -quiet "[string map {\\ {}} $name]/D"]
  }
  return $pins
}

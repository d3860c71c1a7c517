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
    foreach path $paths {
      set pin [get_property $path endpoint]
      set inst [[sta::sta_to_db_pin $pin] getInst]
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell $master -load_pins [list $pin] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name scan_hold_$added -net_name scan_hold_net_$added
      incr added
    }
    utl::info FLW 930 "Scan hold round $round: [llength $paths] scan inputs under $margin ps buffered."
    estimate_parasitics {*}$::scan_hold_parasitics
  }
  utl::info FLW 931 "Scan hold: $added buffers."
}

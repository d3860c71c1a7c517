read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

# BAD COPY FOR THE SELF-TEST
# The 10th and 20th flops of chain 0 swap their scan inputs, which cuts the
# ten flops between them out of the chain into a loop of their own.
if {[info exists ::env(SCAN_SWAP_SI)] && $::env(SCAN_SWAP_SI)} {
  set net [[$block findBTerm "scan_in\[0\]"] getNet]
  set chain {}
  while {[llength $chain] < 20} {
    set next ""
    set buffer ""
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [$master getName]]} {
        set next [$iterm getInst]
      } elseif {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
        set buffer [$iterm getInst]
      }
    }
    if {$next ne ""} {
      lappend chain $next
      set net [[$next findITerm QN] getNet]
    } elseif {$buffer ne ""} {
      set net [[$buffer findITerm Y] getNet]
    } else {
      error "chain 0 ends after [llength $chain] flops"
    }
  }
  set first [[lindex $chain 9] findITerm SI]
  set second [[lindex $chain 19] findITerm SI]
  set first_net [$first getNet]
  set second_net [$second getNet]
  $first disconnect
  $second disconnect
  $first connect $second_net
  $second connect $first_net
  puts "Scan inputs of [[lindex $chain 9] getName] and [[lindex $chain 19] getName] swapped"
}

# Fill and decap cells of a routed database have no simulation model.
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }]] {
  if { [regexp {^(DECAP|FILLER)} $master] } {
    lappend physical $master
  }
}
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)

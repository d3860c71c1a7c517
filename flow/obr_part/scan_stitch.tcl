# CHAIN ORDER
# The scan flops are ordered along a serpentine of 5 um strips, up one strip
# and down the next from west to east, and the path is cut into chains of
# equal length.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_west [[$block getCoreArea] xMin]
set strip [expr {5 * $dbu}]

set keyed {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set column [expr {($x - $core_west) / $strip}]
  set height [expr {$column % 2 ? -$y : $y}]
  lappend keyed [list $column $height $inst]
}
set path {}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
  lappend path [lindex $entry 2]
}

# STITCHING
# SDFHx1 has only QN, so every stage inverts the shifted data.
set chains $::env(SCAN_CHAINS)
set length [expr {([llength $path] + $chains - 1) / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }

  set flops [lrange $path [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan_q"]
      $output connect $net
    }
  }

  # The RTL ties scan_out low, and that tie cell goes once the port moves.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {[string match TIELO* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
  puts "Scan chain $chain: [llength $flops] flops"
}

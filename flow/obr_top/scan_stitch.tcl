# CHAIN ORDER
# The top's scan flops are split by clock domain: the clk_apb flops form the
# last chain, and the clk_core flops are ordered along a serpentine of 20 um
# strips, up one strip and down the next from west to east, and cut into the
# other chains at equal length. No chain leaves the top, since the partitions'
# chains have ports of their own.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_west [[$block getCoreArea] xMin]
set strip [expr {20 * $dbu}]
set first_port 32
set core_chains [expr {$::env(TOP_SCAN_CHAINS) - 1}]

proc serpentine {flops core_west strip} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set column [expr {($x - $core_west) / $strip}]
    set height [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $height $inst]
  }
  set path {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend path [lindex $entry 2]
  }
  return $path
}

set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [[[$inst findITerm CLK] getNet] getName]
  switch -- $clock {
    clk_core { lappend core_flops $inst }
    clk_apb { lappend apb_flops $inst }
    default { error "Scan flop [$inst getName] is clocked by $clock, which is neither clk_core nor clk_apb" }
  }
}

set chains {}
set core_path [serpentine $core_flops $core_west $strip]
set length [expr {([llength $core_path] + $core_chains - 1) / $core_chains}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  lappend chains [lrange $core_path [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
}
lappend chains [serpentine $apb_flops $core_west $strip]

# STITCHING
# SDFHx1 has only QN, so every stage inverts the shifted data.
set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set core [$block getCoreArea]
set chain 0
foreach flops $chains {
  set port [expr {$first_port + $chain}]
  set scan_in [$block findBTerm "scan_in\[$port\]"]
  set port_net [$scan_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$port\]"]
    $scan_in connect $port_net
  }

  # PORT BUFFER
  # Port buffering ran before the chains existed, so each scan input gets
  # its buffer here, at the core's edge beside the pin. Without it the first
  # flop of chain 35, a few um from its pin, was driven by the port alone
  # (signoff_top_2, electrical).
  set buffer [odb::dbInst_create $block $port_buffer_master "scan_in_buffer_$port"]
  [$buffer findITerm A] connect $port_net
  set net [odb::dbNet_create $block "scan_in_buffered_$port"]
  [$buffer findITerm Y] connect $net
  set pin_box [$scan_in getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - [$port_buffer_master getWidth], ([$pin_box xMin] + [$pin_box xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$port_buffer_master getHeight], ([$pin_box yMin] + [$pin_box yMax]) / 2))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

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
  set scan_out [$block findBTerm "scan_out\[$port\]"]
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
  puts "Scan chain $port: [llength $flops] flops"
  incr chain
}

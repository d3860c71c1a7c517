# SCAN FLOPS
# Every DFFHQNxN becomes the SDFHxN of the same threshold voltage. Both have
# only QN, so the data path keeps its polarity. odb can't swap masters whose
# pins differ, so each flop is rebuilt under its own name.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set replaced 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
  set name [$inst getName]
  set excluded 0
  foreach pattern [env_var_or_empty SCAN_EXCLUDE] {
    if {[string match $pattern $name]} { set excluded 1 }
  }
  if {$excluded} continue
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] ${name}_scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isSpecial]} continue
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $flop rename $name
  incr replaced
}

# FLOPS LEFT OUT
set plain {}
foreach register [all_registers -cells] {
  set inst [sta::sta_to_db_inst $register]
  set master [$inst getMaster]
  if {[string match SDFH* [$master getName]] || [$master isBlock]} continue
  lappend plain "[$inst getName] ([$master getName])"
}
puts "Scan: $replaced flops replaced by SDFH, [llength $plain] sequential cells left plain"
foreach line $plain { puts "  $line" }

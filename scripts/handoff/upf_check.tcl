set upf $::env(HANDOFF_UPF)

proc fail {message} {
  puts "HANDOFF FAIL: $message"
  exit 1
}

foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_DESIGN)
set block [ord::get_db_block]

# UPF
# read_upf records every name as written and resolves none of them, except
# that an unknown lib cell becomes an empty entry. The session keeps each lib
# cell's name as it is read and then looks up every name itself.
set lib_cells {}
rename upf::use_interface_cell_cmd upf::record_use_interface_cell_cmd
proc upf::use_interface_cell_cmd {domain strategy cell} {
  lappend ::lib_cells $cell
  upf::record_use_interface_cell_cmd $domain $strategy $cell
}
if {[catch { read_upf -file $upf } message]} {
  fail "$upf does not load: $message"
}

proc kind {name} {
  set block [ord::get_db_block]
  foreach {kind found} [list "an instance" [$block findInst $name] "a net" [$block findNet $name] "a port" [$block findBTerm $name]] {
    if {$found ne "NULL"} {
      return $kind
    }
  }
  return none
}

proc wrong {name role wanted} {
  set found [kind $name]
  if {$found eq "none"} {
    return "$name, $role, is not in the netlist"
  }
  return "$name, $role, is $found, not $wanted"
}

set failures {}
set names 0
set domains [$block getPowerDomains]
foreach domain $domains {
  foreach element [$domain getElements] {
    incr names
    if {$element ne "." && [kind $element] ne "an instance"} {
      lappend failures [wrong $element "an element of [$domain getName]" "an instance"]
    }
  }
}
set isolations [$block getIsolations]
foreach isolation $isolations {
  set signal [$isolation getIsolationSignal]
  incr names
  if {[kind $signal] ni {"a net" "a port"}} {
    lappend failures [wrong $signal "the isolation signal of [$isolation getName]" "a net or port"]
  }
  if {[$isolation getIsolationSense] ni {high low}} {
    lappend failures "[$isolation getName] has no isolation sense"
  }
  if {[$isolation getPowerDomain] eq "NULL"} {
    lappend failures "[$isolation getName] names no domain of the UPF"
  }
}
set used {}
foreach inst [$block getInsts] {
  dict set used [[$inst getMaster] getName] 1
}
foreach cell $lib_cells {
  incr names
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    lappend failures "interface lib cell $cell is no cell of the libraries"
  } elseif {![dict exists $used $cell]} {
    lappend failures "interface lib cell $cell has no instance in the netlist"
  }
}
if {![llength $domains] || ![llength $isolations] || ![llength $lib_cells]} {
  lappend failures "$upf holds [llength $domains] domains, [llength $isolations] isolation strategies and [llength $lib_cells] interface cells"
}

foreach failure $failures {
  puts "HANDOFF FAIL: $upf: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "HANDOFF $upf: $names names resolved in $::env(HANDOFF_NETLIST)"

set flow_upf $::env(HANDOFF_FLOW_UPF)
set handoff_upf $::env(HANDOFF_UPF)
set odb $::env(HANDOFF_TOP_ODB)

proc fail {message} {
  puts "HANDOFF FAIL: $message"
  exit 1
}

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $odb
set block [ord::get_db_block]

set file [open $flow_upf]
set text [string trimright [read $file] "\n"]
close $file

# DOMAINS
# Each element must be an instance of the final netlist whose supply pin the
# layout joins to its domain's primary power net. Every other block instance
# belongs to the scope's domain.
set domains {}
foreach {match domain elements} [regexp -all -inline -line {^create_power_domain (\w+) -elements \{([^\}]*)\}$} $text] {
  dict set domains $domain $elements
}
foreach {match domain power} [regexp -all -inline -line {^\s*set_domain_supply_net (\w+) -primary_power_net (\w+) } $text] {
  dict set supplies $domain $power
}
if {[dict size $domains] != 2 || ![info exists supplies] || [dict size $supplies] != [dict size $domains]} {
  fail "$flow_upf: expected two domains, each with its primary power net"
}

set scope_domain ""
set domain_of {}
dict for {domain elements} $domains {
  foreach element $elements {
    if {$element eq "."} {
      set scope_domain $domain
      continue
    }
    set inst [$block findInst $element]
    if {$inst eq "NULL"} {
      fail "$flow_upf: $domain element $element is no instance of $odb"
    }
    dict set domain_of $element $domain
  }
}
if {$scope_domain eq ""} {
  fail "$flow_upf: no domain holds the scope (.)"
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set name [$inst getName]
  set domain [expr {[dict exists $domain_of $name] ? [dict get $domain_of $name] : $scope_domain}]
  set power [dict get $supplies $domain]
  set joined {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "POWER" && [$iterm getNet] ne "NULL"} {
      lappend joined [[$iterm getNet] getName]
    }
  }
  if {[lsort -unique $joined] ne [list $power]} {
    fail "$name is in $domain, whose power is $power, but its supply pins join {$joined} in $odb"
  }
}

# CLAMPS
# Every connected output of a switched instance must drive exactly one
# clamp, at one input of a cell that the UPF's strategy uses.
if {![regexp -line {^use_interface_cell \w+ -domain (\w+) -strategy \w+ -lib_cells \{([^\}]*)\}$} $text -> switched_domain clamp_cells]} {
  fail "$flow_upf: no use_interface_cell line with its lib cells"
}
set clamps 0
set open 0
set enables {}
set clamps_of {}
dict for {element domain} $domain_of {
  if {$domain ne $switched_domain} {
    continue
  }
  foreach iterm [[$block findInst $element] getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$iterm getNet]
    set loads {}
    if {$net ne "NULL"} {
      foreach load [$net getITerms] {
        if {$load ne $iterm} {
          lappend loads $load
        }
      }
      if {[llength [$net getBTerms]]} {
        fail "switched output $element/[[$iterm getMTerm] getName] reaches a port without a clamp"
      }
    }
    if {![llength $loads]} {
      incr open
      continue
    }
    set clamp [[lindex $loads 0] getInst]
    set pin "$element/[[$iterm getMTerm] getName]"
    if {[llength $loads] != 1 || [[$clamp getMaster] getName] ni $clamp_cells} {
      fail "switched output $pin drives [llength $loads] loads, not one clamp ($clamp_cells)"
    }
    dict incr clamps_of [[$clamp getMaster] getName]
    foreach input [$clamp getITerms] {
      if {[$input getIoType] ne "INPUT" || $input eq [lindex $loads 0]} {
        continue
      }
      if {[$input getNet] eq "NULL"} {
        fail "clamp [$clamp getName] of $pin has no enable"
      }
      dict incr enables [[$input getNet] getName]
    }
    incr clamps
  }
}
if {!$clamps} {
  fail "no clamp found on the outputs of $switched_domain"
}

# ISOLATION NET
# The clamps are AND gates that clamp to 0, so isolation is on while their
# enable is low. Buffers and inverters between the register and the clamps
# are traced back to the register's own net.
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

if {![regexp {^AND2} [lindex $clamp_cells 0]] || ![regexp -line {^\s*-clamp_value 0 \\$} $text]} {
  fail "$flow_upf: the sense is derived for AND clamps to 0 only ($clamp_cells)"
}
set roots {}
foreach name [dict keys $enables] {
  set net [$block findNet $name]
  set inverted 0
  while {1} {
    set iterm [driver $net]
    if {$iterm eq "NULL"} {
      fail "clamp enable net [$net getName] has no driver"
    }
    set cell [get_lib_cells -quiet */[[[$iterm getInst] getMaster] getName]]
    if {[llength $cell] != 1} {
      fail "no Liberty cell for [[[$iterm getInst] getMaster] getName], which drives [$net getName]"
    }
    if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
      break
    }
    if {[get_property $cell is_inverter]} {
      set inverted [expr {!$inverted}]
    }
    foreach input [[$iterm getInst] getITerms] {
      if {[$input getIoType] eq "INPUT"} {
        set net [$input getNet]
      }
    }
    if {$net eq "NULL"} {
      fail "[[$iterm getInst] getName] on the way to the clamps has no input net"
    }
  }
  dict set roots [$net getName] [list $iterm [expr {$inverted ? "high" : "low"}]]
}
if {[dict size $roots] != 1} {
  fail "the clamps' enables come from [dict size $roots] nets: [dict keys $roots]"
}
lassign [lindex [dict values $roots] 0] root_driver sense
set isolation_net [lindex [dict keys $roots] 0]
set register [[$root_driver getInst] getName]
set register_pin [[$root_driver getMTerm] getName]

# The flow UPF names the RTL register and its sense. The netlist's register
# must be that one, and the kit's QN output inverts it.
if {![regexp -line {^\s*-isolation_signal (\S+) \\$} $text -> rtl_signal]
    || ![regexp -line {^\s*-isolation_sense (high|low) \\$} $text -> rtl_sense]} {
  fail "$flow_upf: no -isolation_signal or -isolation_sense line"
}
if {![string match "${rtl_signal}\$*" $register] || $register_pin ne "QN"} {
  fail "the clamps' enable $isolation_net comes from $register/$register_pin, not from the QN of $rtl_signal"
}
if {($rtl_sense eq "high") != ($sense eq "low")} {
  fail "$register/QN gives sense $sense at the clamps, against $rtl_signal's $rtl_sense"
}

# HAND-OFF UPF
# The flow UPF is copied with its isolation comment, signal, sense and
# interface cells replaced: the cells are those of the netlist's clamps,
# each of which the flow UPF names. The net keeps the netlist's escaped
# name, in braces.
set used_cells [lsort [dict keys $clamps_of]]
set counts {}
foreach cell $used_cells {
  lappend counts "[dict get $clamps_of $cell] $cell"
}
set lines {}
set edits 0
set in_comment 0
foreach line [split $text "\n"] {
  if {$line eq "# ISOLATION"} {
    lappend lines $line \
      "# The clamps are $clamps cells beside the outputs of $switched_domain ([join $counts {, }])." \
      "# Their enable is the net below, driven by the QN of $register," \
      "# so isolation is on while it is $sense. $open outputs drive nothing and have no clamp."
    set in_comment 1
    incr edits
    continue
  }
  if {$in_comment && [string match "#*" $line]} {
    continue
  }
  set in_comment 0
  if {[regexp {^(\s*-isolation_signal )\S+( \\)$} $line -> head tail]} {
    set line "$head{$isolation_net}$tail"
    incr edits
  } elseif {[regexp {^(\s*-isolation_sense )\w+( \\)$} $line -> head tail]} {
    set line "$head$sense$tail"
    incr edits
  } elseif {[regexp {^(use_interface_cell .* -lib_cells )\{[^\}]*\}$} $line -> head]} {
    set line "$head{$used_cells}"
    incr edits
  }
  lappend lines $line
}
if {$edits != 4} {
  fail "$flow_upf: the isolation section was not rewritten ($edits of 4 edits)"
}

set out [open $handoff_upf w]
puts $out "# Written by scripts/handoff/upf.tcl from $flow_upf and the final netlist in $odb."
puts $out [join $lines "\n"]
close $out
puts "HANDOFF $handoff_upf: $clamps clamps on [dict size $enables] enable nets from $isolation_net, sense $sense, driven by $register/$register_pin"

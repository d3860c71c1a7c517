# PORT REGISTERS
# The registers reached from the input ports and those that drive the output
# ports, through any logic between.
proc is_register { inst } {
  set clock [$inst findITerm CLK]
  return [expr { $clock ne "" && $clock ne "NULL" }]
}

proc port_registers { block inputs outputs } {
  set registers [dict create]
  foreach {names direction} [list $inputs forward $outputs backward] {
    set nets {}
    foreach name $names {
      lappend nets [[$block findBTerm $name] getNet]
    }
    set seen [dict create]
    while { [llength $nets] > 0 } {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if { [dict exists $seen [$net getName]] } {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if { $direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { [is_register $inst] } {
          dict set registers [$inst getName] $inst
          continue
        }
        foreach next [$inst getITerms] {
          set follow [expr { $direction eq "forward" ? [$next isOutputSignal]
                             : [$next isInputSignal] && ![$next isClocked] }]
          if { $follow && [$next getNet] ne "NULL" } {
            lappend nets [$next getNet]
          }
        }
      }
    }
  }
  return $registers
}

# Port names of the feed, own-order and update interfaces
proc port_names { direction } {
  set pattern [expr { $direction eq "inputs"
                      ? {^(feed\d+_valid|feed\d+_data\[\d+\]|own_valid|own_data\[\d+\])$}
                      : {^(feed\d+_ready|own_ready|upd\d+_valid|upd\d+_data\[\d+\])$} }]
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [regexp $pattern [$bterm getName]] } {
      lappend names [$bterm getName]
    }
  }
  return $names
}

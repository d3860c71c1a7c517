# Read the bump map, a TOML table of M9 feed points by net with one bump to
# a line, as a dict of net to a list of bumps, each a list of {x y} in um.
proc read_bumps { path } {
  set bumps {}
  set net ""
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if { [regexp {^\s*(\w+)\s*=\s*\[} $line -> name] } {
      set net $name
    }
    set points {}
    foreach {match x y} [regexp -all -inline {\["M9",\s*([-0-9.]+),\s*([-0-9.]+)\]} $line] {
      lappend points [list $x $y]
    }
    if { [llength $points] > 0 } {
      dict lappend bumps $net $points
    }
  }
  close $file
  if { [dict size $bumps] == 0 } {
    utl::error FLW 921 "No feed points in $path."
  }
  return $bumps
}

# Feed points that lie on no M9 wire of their own net.
proc bumps_off_wire { bumps } {
  set block [ord::get_db_block]
  set missed {}
  dict for {name list} $bumps {
    set net [$block findNet $name]
    set boxes {}
    if { $net != "NULL" } {
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if { ![$wire isVia] && [[$wire getTechLayer] getName] == "M9" } {
            lappend boxes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
          }
        }
      }
    }
    foreach point [concat {*}$list] {
      lassign [lmap value $point { ord::microns_to_dbu $value }] x y
      set found 0
      foreach box $boxes {
        lassign $box left bottom right top
        if { $x >= $left && $x <= $right && $y >= $bottom && $y <= $top } {
          set found 1
          break
        }
      }
      if { !$found } {
        lappend missed "$name $point"
      }
    }
  }
  return $missed
}

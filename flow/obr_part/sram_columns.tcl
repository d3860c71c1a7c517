# SRAM COLUMNS
# West to east: name, macro master, wrapper name pattern, orientation, gap to
# the previous column in um. The wrapper is the last path component before
# u_macro, for example u_hash.u_h0 for u_hash.u_h0.u_macro. A mirrored SRAM
# has its pins on its east edge.
set ::sram_columns {
  {H0 fakeram_256x128 *h0* MY 0}
  {H1 fakeram_256x128 *h1* R0 17}
  {N0 fakeram_256x128 *n0* MY 0}
  {N1 fakeram_256x128 *n1* R0 17}
  {L  fakeram_256x64  *    MY 0}
}

proc sram_wrapper_name {inst} {
  set name [string map {\\ {}} [$inst getName]]
  set path [split [regsub {[./]u_macro$} $name {}] {./}]
  return [lindex $path end]
}

# One instance for each column, or an error that lists what was found.
proc find_sram_columns {block} {
  set found {}
  foreach column $::sram_columns {
    lassign $column name master pattern
    set matches {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $master} continue
      if {![string match $pattern [sram_wrapper_name $inst]]} continue
      lappend matches $inst
    }
    if {[llength $matches] != 1} {
      set names {}
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend names [$inst getName] }
      }
      error "SRAM column $name: [llength $matches] instances of $master match $pattern, among: [join $names {, }]"
    }
    dict set found $name [lindex $matches 0]
  }
  return $found
}

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, and the tree runs on M5,
# which has 19.
set_wire_rc -clock -layer M5

# BUFFERS AHEAD OF THE TREE
# Placement's repair buffers the clock nets as long signal nets, which put
# four buffers (175 ps) between clk_core and the root of the tree. They go.
set block [ord::get_db_block]
set repair_buffers {}
foreach clock_port {clk_core clk_apb} {
  set nets [list [[$block findBTerm $clock_port] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(wire|max_length|load_slew|split)\d+$} [$inst getName]]} continue
      lappend repair_buffers [$inst getName]
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
}
puts "CTS: [llength $repair_buffers] repair buffers removed from the clock nets"
if {[llength $repair_buffers] > 0} {
  remove_buffers {*}$repair_buffers
}

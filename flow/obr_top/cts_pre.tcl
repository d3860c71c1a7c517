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

# PORT REGISTER BRANCH
# The port registers (feed and own-order entries, the update ports' output
# registers) get a clock net of their own, driven by one buffer at their
# centroid, so that the tree builder gives them a subtree of their own with
# short leaves instead of mixing them into the spine's branches.
source $::env(TOP_HOOKS)/port_registers.tcl
set block [ord::get_db_block]
set port_flops [dict values [port_registers $block [port_names inputs] [port_names outputs]]]
set sum_x 0
set sum_y 0
foreach flop $port_flops {
  lassign [$flop getLocation] x y
  set sum_x [expr { $sum_x + $x }]
  set sum_y [expr { $sum_y + $y }]
}
set count [llength $port_flops]
set clock_net [[$block findBTerm clk_core] getNet]
set port_root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_R] clkbuf_port_root]
set port_net [odb::dbNet_create $block clk_core_ports]
$port_net setSigType CLOCK
[$port_root findITerm A] connect $clock_net
[$port_root findITerm Y] connect $port_net
$port_root setLocation [expr { $sum_x / $count }] [expr { $sum_y / $count }]
$port_root setPlacementStatus PLACED
foreach flop $port_flops {
  set pin [$flop findITerm CLK]
  $pin disconnect
  $pin connect $port_net
}
utl::info FLW 918 [format "Port branch: %d registers on %s, root at (%.1f, %.1f) um." $count \
  [$port_net getName] [ord::dbu_to_microns [expr { $sum_x / $count }]] [ord::dbu_to_microns [expr { $sum_y / $count }]]]

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, and the tree runs on M5,
# which has 19.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would put the five SRAMs on a macro tree of their own,
# balanced coarsely against the registers. Their clock pins are taken off the
# clock here and hung on the register tree once it is built.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![string match fakeram_* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm clk]
  lappend ::sram_clock_pins [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
puts "CTS: [llength $::sram_clock_pins] SRAM clock pins taken off the clock"

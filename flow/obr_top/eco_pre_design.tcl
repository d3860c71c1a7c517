# NET NAMES
# A scan output port moved to its buffer's output at the floorplan, and the
# driver's net kept the port's name. Written as Verilog, that net then reads
# as the port itself, and the netlist loops through the buffer.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if { [regexp {^scan_out\[(\d+)\]$} [$net getName] -> bit] && [llength [$net getBTerms]] == 0 } {
    $net rename "scan_port_raw_out$bit"
  }
}

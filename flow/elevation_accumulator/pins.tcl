# The chains are stitched first, so that each scan pin can follow its chain.
source $::env(FLOW_LIB)/scan_stitch.tcl
source $::env(FLOW_LIB)/pins.tcl

# PINS
# The disparity pins face the matcher on the west edge, in line with the front
# end's own disparity pins. Every other pin is on the south edge under what it
# drives or reads, and the supply stays on the grid's M9 pins. No pin goes on
# the notch's edges. The pins are placed here
# after the first global placement, because place_pins does not take an
# L-shaped die.
place_edge_pins west M6 [get_ports disp_*]

set south_side {}
foreach port [get_ports *] {
  if { ![string match disp_* [get_name $port]] && [get_name $port] ni {VDD VSS} } {
    lappend south_side $port
  }
}
place_edge_pins south M7 $south_side

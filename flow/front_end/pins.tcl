source $::env(FLOW_LIB)/macros.tcl

# PINS
# Disparity pins on the west edge face the matcher. Every other pin is on the
# east edge facing the hub, above the point FIFO that fills the south-east corner.
set fifo [lindex [macros_of fakeregfile_128x64] 0]
set fifo_top [expr {[ord::dbu_to_microns [[$fifo getBBox] yMax]] + 2.0}]
set die_top [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] yMax]]

set hub_side {}
foreach port [get_ports *] {
  if { ![string match disp_* [get_name $port]] } {
    lappend hub_side $port
  }
}
set_io_pin_constraint -region left:* -pin_names [get_ports disp_*]
set_io_pin_constraint -region right:$fifo_top-$die_top -pin_names $hub_side

source $::env(FLOW_LIB)/scan.tcl
source $::env(FLOW_LIB)/macros.tcl

# MACROS
# Pixels enter on the west edge and point words leave on the east edge. The
# seed table stands on the south edge a third of the way in, where the
# reciprocal sits, and the point FIFO stands in the south-east corner at the
# end of the pipeline. Both keep their pin edge (west in R0) toward the logic.
set seed_tables [macros_of fakeram7_64x28]
set fifos [macros_of fakeregfile_128x64]
if { [llength $seed_tables] != 1 || [llength $fifos] != 1 } {
  utl::error FLW 21 "Expected one seed table and one point FIFO."
}

set core [[ord::get_db_block] getCoreArea]
set left [ord::dbu_to_microns [$core xMin]]
set right [ord::dbu_to_microns [$core xMax]]
set bottom [ord::dbu_to_microns [$core yMin]]

lassign [macro_size [lindex $fifos 0]] fifo_width fifo_height
place_macro_at [lindex $seed_tables 0] [expr {$left + ($right - $left) / 3}] $bottom R0
place_macro_at [lindex $fifos 0] [expr {$right - $fifo_width}] $bottom R0

# SCAN FLOPS
swap_scan_flops

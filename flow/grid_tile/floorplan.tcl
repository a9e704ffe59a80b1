source $::env(FLOW_LIB)/scan.tcl
source $::env(FLOW_LIB)/macros.tcl

# BANKS
# Four stacks of two banks stand on the south edge. Each facing pair has one
# stack mirrored (MY), so the pin edges of both face the logic channel between
# them, and the two pairs meet back to back in the middle of the tile.
set banks [macros_of fakeram_256x64]
if { [llength $banks] != 8 } {
  utl::error FLW 20 "Expected eight banks, found [llength $banks]."
}

set core [[ord::get_db_block] getCoreArea]
set left [ord::dbu_to_microns [$core xMin]]
set right [ord::dbu_to_microns [$core xMax]]
set bottom [ord::dbu_to_microns [$core yMin]]
lassign [macro_size [lindex $banks 0]] bank_width bank_height
set middle [expr {($left + $right) / 2}]
set back_gap [expr {2 * $::env(MACRO_ROWS_HALO_X)}]

set stacks [list \
  [list $left MY] \
  [list [expr {$middle - $back_gap / 2 - $bank_width}] R0] \
  [list [expr {$middle + $back_gap / 2}] MY] \
  [list [expr {$right - $bank_width}] R0]]

# The upper bank of a stack stands one halo above the lower one. Abutted, the
# upper bank's rd_out[0] pin lies 48 nm from the lower bank's M4 obstruction,
# a spacing fault inside the macros that the router cannot repair.
set stack_gap $::env(MACRO_ROWS_HALO_Y)

set index 0
foreach bank $banks {
  lassign [lindex $stacks [expr {$index / 2}]] x orientation
  place_macro_at $bank $x [expr {$bottom + ($index % 2) * ($bank_height + $stack_gap)}] $orientation
  incr index
}

# SCAN FLOPS
swap_scan_flops

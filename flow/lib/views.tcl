# PARTITION VIEWS
# One corner is loaded, and the constraints lose every set_driving_cell, since
# write_timing_model would count the clock port's driver into every arc.
read_db $::env(FINAL_ODB)

set corner $::env(VIEW_CORNER)
set libraries [dict get {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES} $corner]
define_corners $corner
foreach library [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner $corner $library
}

set file [open $::env(RESULTS_DIR)/6_final.sdc]
set constraints [read $file]
close $file
set view_sdc $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.sdc
set file [open $view_sdc w]
foreach line [split $constraints "\n"] {
  if { ![string match "set_driving_cell *" $line] } {
    puts $file $line
  }
}
close $file
read_sdc $view_sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

write_timing_model -scene $corner $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
}

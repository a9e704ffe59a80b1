# PARTITION VIEWS
# The top places a partition by its LEF and times it by a Liberty view written
# from the placed database, one session a corner so that each view keeps its
# own clock to output. The clock port's driver is left out, or the view would
# count it, through the unbuffered clock net, into every arc.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

set file [open $::env(RESULTS_DIR)/3_place.sdc]
set constraints [read $file]
close $file
set view_sdc $::env(VIEW_DIR)/$::env(DESIGN_NAME)_view.sdc
set file [open $view_sdc w]
foreach line [split $constraints "\n"] {
  if { ![regexp {^set_driving_cell .*\[get_ports \{clk\}\]} $line] } {
    puts $file $line
  }
}
close $file
read_sdc $view_sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
write_timing_model -scene $corner $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
}

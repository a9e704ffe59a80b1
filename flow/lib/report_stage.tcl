# STAGE REPORT
# Setup and hold at both corners with the stage's own parasitics, the cell
# area and the worst paths.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_ODB) $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
switch $::env(PARASITICS) {
  placement {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  global_routing { estimate_parasitics -global_routing }
  spef {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(SPEF)
    }
  }
}
set report $::env(REPORT)

set out [open $report w]
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  puts $out [format "setup WNS %-5s %8.1f ps" $corner [expr {1e12 * [sta::worst_slack_scene $scene max]}]]
  puts $out [format "setup TNS %-5s %8.1f ps" $corner [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}]]
  puts $out [format "hold WNS %-5s  %8.1f ps" $corner [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
  puts $out [format "hold TNS %-5s  %8.1f ps" $corner [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
}
close $out
report_design_area
report_clock_skew -digits 1 >> $report

set out [open $report a]
puts $out "\nWORST SETUP PATHS, SLOW"
close $out
report_checks -scenes slow -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -scenes slow -path_delay max -fields {slew cap fanout} -digits 1 >> $report

set out [open $report a]
puts $out "\nWORST HOLD PATHS, FAST"
close $out
report_checks -scenes fast -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -scenes fast -path_delay min -digits 1 >> $report

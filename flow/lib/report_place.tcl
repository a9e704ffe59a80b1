# PLACEMENT REPORT
# Setup at the slow corner and hold at both, with placement parasitics and
# ideal clocks, and the cell mix that the Vt limit is judged on.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set report $::env(REPORT)
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]

set cells 0
set slvt 0
set flops 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] != "CORE" } {
    continue
  }
  incr cells
  if { [string match *_ASAP7_75t_SL [$master getName]] } {
    incr slvt
  }
  if { [$master isSequential] } {
    incr flops
  }
}

set out [open $report w]
puts $out [format "setup WNS slow  %8.1f ps" [expr {1e12 * [sta::worst_slack_scene $slow max]}]]
puts $out [format "setup TNS slow  %8.1f ps" [expr {1e12 * [sta::total_negative_slack_scene_cmd $slow max]}]]
puts $out [format "hold WNS slow   %8.1f ps" [expr {1e12 * [sta::worst_slack_scene $slow min]}]]
puts $out [format "hold WNS fast   %8.1f ps" [expr {1e12 * [sta::worst_slack_scene $fast min]}]]
puts $out [format "cells %d, flops %d, SLVT %.1f%%" $cells $flops [expr {100.0 * $slvt / $cells}]]
close $out

report_design_area >> $report

set registers [all_registers -edge_triggered]
proc section { report title } {
  set out [open $report a]
  puts $out "\n$title"
  close $out
}
section $report "WORST ENDPOINTS"
report_checks -scenes slow -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $report
section $report "REGISTER TO REGISTER"
report_checks -scenes slow -path_delay max -from $registers -to $registers -group_path_count 3 \
  -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $report
section $report "INPUT PORTS TO REGISTERS"
report_checks -scenes slow -path_delay max -from [all_inputs] -format end -group_path_count 3 >> $report
section $report "REGISTERS TO OUTPUT PORTS"
report_checks -scenes slow -path_delay max -to [all_outputs] -group_path_count 1 -digits 1 >> $report
report_checks -scenes slow -path_delay max -to [all_outputs] -format end -group_path_count 3 >> $report
section $report "HOLD AT FF, IDEAL CLOCKS"
report_checks -scenes fast -path_delay min -group_path_count 3 -format end >> $report

# ROUTER MARKERS LEFT BY THE ECO
# The ECO routes its nets on guides clear of the partitions' edges
# (edge_guides.tcl), and a net whose marker the router still leaves is routed
# again here on new guides from the same session, which the ECO's database
# gives now with the net's neighbours routed.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
source $::env(PROJECT_DIR)/flow/elevation_accumulator/edge_guides.tcl

# Markers: their nets (marker_text, since route_open.tcl sets text)
set report $::env(REPORTS_DIR)/5_route_drc_eco.rpt
if { ![file exists $report] } {
  utl::error FLW 80 "$report is missing."
}
set file [open $report]
set marker_text [read $file]
close $file
set targets {}
set count 0
foreach {all srcs} [regexp -all -inline {srcs:([^\n]*)} $marker_text] {
  incr count
  foreach name [regexp -all -inline {net:(\S+)} $srcs] {
    if { ![string match net:* $name] } {
      set name [string map {\\ {}} $name]
      if { $name ni {VDD VSS} } {
        dict set targets $name 1
      }
    }
  }
}
set targets [lsort [dict keys $targets]]
utl::info FLW 81 "$count markers left by the ECO's router, [llength $targets] nets named in them: $targets"
if { $count > 0 && [llength $targets] == 0 } {
  utl::error FLW 89 "The ECO's router left markers on no signal net; this stage cannot route them again."
}

# NEW GUIDES
# With no marker left, the ECO's database passes unchanged.
if { $count > 0 } {
  replace_edge_guides $block $targets 5_route.odb $::env(LOG_DIR)/5_5_eco_drc_guides.log
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_eco_drc.rpt -droute_end_iter 32 -verbose 1
  global_connect
  check_placement -verbose
}
write_db $::env(ECO_OUTPUT)

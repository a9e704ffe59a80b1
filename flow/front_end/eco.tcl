# EXTRACTED PARASITICS
# Repair works on the routed wires, which gave the slew misses that placement
# estimates did not show (run fe-d). Extraction rewrites the database's wires,
# and the detailed router then lost most of them (444,000 guides, 944,000
# markers), so it runs in a session of its own and this one reads its SPEF.
set ::env(ECO_SPEF) $::env(RESULTS_DIR)/5_route_eco.spef
exec openroad -no_splash -exit -threads 8 $::env(PROJECT_DIR)/flow/front_end/eco_extract.tcl \
  > $::env(LOG_DIR)/5_4_eco_extract.log 2>@1

# ROUTED DATABASE
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -violators

# Pins, cells and places of every net before the edits, to find the nets to
# route again. A net counts by its connections, not by its cells, since a
# removed buffer merges two nets into one that keeps only part of its wires
# (the first run of this version stopped in detailed routing on such a net).
proc net_signature { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before {}
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    dict set before [$net getName] [net_signature $net]
  }
}
remove_fillers
global_route -start_incremental -allow_congestion

# SLEW, SETUP AND HOLD
source $::env(PROJECT_DIR)/flow/front_end/fanout.tcl
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10

# PLACEMENT
detailed_placement
check_placement -verbose

# NETS TO ROUTE AGAIN
# Every net whose connections, cells or their places changed loses its wires.
set changed 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set name [$net getName]
  if { [dict exists $before $name] && [dict get $before $name] eq [net_signature $net] } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  incr changed
}
utl::info FLW 50 "ECO: $changed nets to route again."

# ROUTING
global_route -end_incremental -allow_congestion
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(ECO_OUTPUT)

# ROUTER MARKERS LEFT AFTER THE ECO
# Run top-k's ECO ended its detailed route with one M2 short between two nets
# at tile 3's south-west corner, unchanged over its last passes. This stage
# takes the ECO's routed database, routes again the nets of every marker that
# the ECO's router left (5_route_drc_eco.rpt) and the nets with a pin within
# WINDOW um of one, with new guides, and writes the database back. It changes
# no cell.
set window 3.0

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]

# Markers: their nets and boxes
set report $::env(REPORTS_DIR)/5_route_drc_eco.rpt
if { ![file exists $report] } {
  utl::error FLW 80 "$report is missing."
}
set file [open $report]
set text [read $file]
close $file
set targets {}
set boxes {}
foreach {all srcs} [regexp -all -inline {srcs:([^\n]*)} $text] {
  foreach name [regexp -all -inline {net:(\S+)} $srcs] {
    if { ![string match net:* $name] } {
      set name [string map {\\ {}} $name]
      if { $name ni {VDD VSS} } {
        dict set targets $name 1
      }
    }
  }
}
foreach {all x1 y1 x2 y2} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
  lappend boxes [list [expr {$x1 - $window}] [expr {$y1 - $window}] [expr {$x2 + $window}] [expr {$y2 + $window}]]
}
utl::info FLW 81 "[llength $boxes] markers left by the ECO's router, [dict size $targets] nets named in them."
if { [llength $boxes] == 0 } {
  write_db $::env(ECO_OUTPUT)
  return
}

# Nets with a pin near a marker
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if { $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2 && ![[$inst getMaster] isBlock] } {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net ne "NULL" && ![$net isSpecial] } {
          dict set targets [$net getName] 1
        }
      }
    }
  }
}

# New guides: the partitions open to the global router as in its own stage,
# and each target net's driver taken off and put back, so that the
# incremental route takes it up again.
source $::env(PROJECT_DIR)/flow/elevation_accumulator/route_open.tcl
global_route -start_incremental -allow_congestion
set count 0
foreach name [dict keys $targets] {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    utl::error FLW 82 "Marker net $name is not in the database."
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  set driver [$net getFirstOutput]
  if { $driver ne "NULL" } {
    $driver disconnect
    $driver connect $net
  }
  incr count
}
utl::info FLW 83 "$count nets to route again: [lsort [dict keys $targets]]"
global_route -end_incremental -allow_congestion
source $::env(PROJECT_DIR)/flow/elevation_accumulator/route_close.tcl

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_eco_drc.rpt -droute_end_iter 32 -verbose 1
global_connect
check_placement -verbose
write_db $::env(ECO_OUTPUT)

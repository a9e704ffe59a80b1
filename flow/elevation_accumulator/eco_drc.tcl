# ROUTER MARKERS LEFT BY THE ECO
# The ECO's router can leave markers that its last passes no longer change.
# This stage takes the ECO's routed database, gives the nets named in those
# markers new global-route guides that keep clear of the partitions' edges,
# routes those nets again and writes the database back. It changes no cell.
#
# Why new guides, and why from a session of their own: run top-l's ECO left
# five M6 shorts 0.3 to 1.5 um inside the west edge of tile 3 and the east
# edge of tile 0. The partitions' views leave a strip of 1.08 um inside each
# side edge without obstructions (for their pins), and the ECO's incremental
# global route, with the partitions open, gave net5956 an M7 guide in the
# gcell column 128.82 to 129.39 um over tile 3's strip and net5999 an M5 guide
# over tile 0's: every way down to M7 or M5 there needs an M6 jog into the
# strip, against the partition's obstruction or its M6 supply pin. Four
# versions of this stage (runs top-k and top-l) took an incremental global
# route in a fresh session, with the partitions open, with their boxes
# blocked, or closed; the guides that the databases hold afterwards are the
# ECO's own, gcell for gcell, so the router drew the same shapes every time.
#
# Here a session of its own (this script with ECO_DRC_GUIDES set) runs a full
# global route over the ECO's database with the partitions opened as in the
# global-route stage (route_open.tcl), their boxes grown by edge_margin closed
# on M1 to M6, and M7 closed over a band from edge_margin outside to edge_band
# inside each side edge, and writes the guides of the marker nets to a file.
# Only those guides are taken: every other net keeps its wires and guides.
# This session then replaces the marker nets' guides, removes their wires and
# runs the detailed router.
set edge_margin 0.6
set edge_band 2.28

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc on_partition { net } {
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] isBlock] } {
      return 1
    }
  }
  return 0
}

if { [info exists ::env(ECO_DRC_GUIDES)] } {
  # GUIDE SESSION
  set targets $::env(ECO_DRC_NETS)
  source $::env(PROJECT_DIR)/flow/elevation_accumulator/route_open.tcl
  set reach 0
  foreach name $targets {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      utl::error FLW 82 "Marker net $name is not in the database."
    }
    # The global router leaves a net with wires alone (no guides made).
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
    if { [on_partition $net] } {
      utl::warn FLW 84 "Marker net $name reaches a partition pin: the partitions' boxes stay open on M1 to M6."
      set reach 1
    }
  }
  set margin [ord::microns_to_dbu $edge_margin]
  set band [ord::microns_to_dbu $edge_band]
  set die [$block getDieArea]
  foreach {inst master} $::open_partitions {
    set box [$inst getBBox]
    set x1 [expr {max([$die xMin], [$box xMin] - $margin)}]
    set y1 [expr {max([$die yMin], [$box yMin] - $margin)}]
    set x2 [expr {min([$die xMax], [$box xMax] + $margin)}]
    set y2 [expr {min([$die yMax], [$box yMax] + $margin)}]
    if { !$reach } {
      foreach name {M1 M2 M3 M4 M5 M6} {
        lappend ::partition_blockages [odb::dbObstruction_create $block [$tech findLayer $name] $x1 $y1 $x2 $y2]
      }
    }
    set m7 [$tech findLayer M7]
    lappend ::partition_blockages [odb::dbObstruction_create $block $m7 $x1 $y1 [expr {[$box xMin] + $band}] $y2]
    lappend ::partition_blockages [odb::dbObstruction_create $block $m7 [expr {[$box xMax] - $band}] $y1 $x2 $y2]
  }
  utl::info FLW 87 "Guide session: [llength $::partition_blockages] blockages, nets $targets."
  global_route -allow_congestion -verbose
  set file [open $::env(ECO_DRC_GUIDES) w]
  foreach name $targets {
    set net [$block findNet $name]
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set line [list $name [[$guide getLayer] getName] [[$guide getViaLayer] getName] \
        [$guide isConnectedToTerm] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      puts $file $line
      utl::info FLW 88 "Guide: $line"
    }
  }
  close $file
  exit
}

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
if { $count == 0 } {
  write_db $::env(ECO_OUTPUT)
  return
}
if { [llength $targets] == 0 } {
  utl::error FLW 89 "The ECO's router left markers on no signal net; this stage cannot route them again."
}

# NEW GUIDES
set guide_file $::env(RESULTS_DIR)/5_5_eco_drc_guides.txt
file delete $guide_file
exec env ECO_DRC_GUIDES=$guide_file ECO_DRC_NETS=$targets \
  openroad -no_splash -exit -threads [sta::thread_count] $::env(PROJECT_DIR)/flow/elevation_accumulator/eco_drc.tcl \
  > $::env(LOG_DIR)/5_5_eco_drc_guides.log 2>@1
if { ![file exists $guide_file] } {
  utl::error FLW 90 "The guide session wrote no guides (5_5_eco_drc_guides.log)."
}
set file [open $guide_file]
set lines [split [string trim [read $file]] "\n"]
close $file
set guides {}
foreach line $lines {
  dict lappend guides [lindex $line 0] [lrange $line 1 end]
}
foreach name $targets {
  if { ![dict exists $guides $name] } {
    utl::error FLW 91 "The guide session gave $name no guides."
  }
  set net [$block findNet $name]
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  foreach entry [dict get $guides $name] {
    lassign $entry layer via_layer term x1 y1 x2 y2
    set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] \
      [odb::new_Rect $x1 $y1 $x2 $y2] 0]
    $guide setIsConnectedToTerm $term
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  utl::info FLW 83 "$name: [llength [dict get $guides $name]] new guides, wire removed."
}

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_eco_drc.rpt -droute_end_iter 32 -verbose 1
global_connect
check_placement -verbose
write_db $::env(ECO_OUTPUT)

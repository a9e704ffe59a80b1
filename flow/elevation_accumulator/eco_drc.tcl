# ROUTER MARKERS LEFT BY THE ECO
# The ECO's incremental global route, with the partitions open, can lay a
# guide over the 1.08 um strip inside a partition's side edge that its view
# leaves without obstructions. The detailed router then jogs on M6 into the
# partition's obstruction or its M6 supply pin, and keeps the jog through
# every pass (run top-l: five shorts on three nets). Nets that keep their
# wires are skipped by the global router, so new guides need a session that
# removes the marker nets' wires first. That session (this script with
# ECO_DRC_GUIDES set) closes each partition's box on M1 to M6 and a band of
# M7 along its side edges, routes the marker nets and writes their guides.
# Here those guides replace the old ones before the detailed route.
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

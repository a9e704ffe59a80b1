# GUIDES CLEAR OF THE PARTITIONS' EDGES
# Run in a session of its own by edge_guides.tcl. The global router leaves a
# net with wires alone, so the target nets lose theirs here, and every other
# net without wires is made special for this session only, so that it is not
# routed through the closed boxes.
set edge_margin 0.6
set edge_band 2.28

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(EDGE_GUIDE_DB) 5_route.sdc
set block [ord::get_db_block]
set tech [ord::get_db_tech]
source $::env(PROJECT_DIR)/flow/elevation_accumulator/edge_guides.tcl

set targets $::env(EDGE_GUIDE_NETS)
source $::env(PROJECT_DIR)/flow/elevation_accumulator/route_open.tcl
set reach 0
foreach name $targets {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    utl::error FLW 82 "Edge guides: net $name is not in the database."
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  if { [on_partition $net] } {
    utl::warn FLW 84 "Edge guides: $name reaches a partition pin, so the partitions' boxes stay open on M1 to M6."
    set reach 1
  }
}
set held 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getWire] ne "NULL" || [lsearch -exact $targets [$net getName]] >= 0 } {
    continue
  }
  if { [$net getITermCount] + [$net getBTermCount] < 2 } {
    continue
  }
  $net setSpecial
  incr held
}

# CLOSED BOXES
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
utl::info FLW 87 "Edge guides: [llength $::partition_blockages] blockages, [llength $targets] nets, $held unrouted nets held out of this route."

global_route -allow_congestion -verbose
set file [open $::env(EDGE_GUIDE_FILE) w]
foreach name $targets {
  set net [$block findNet $name]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set line [list $name [[$guide getLayer] getName] [[$guide getViaLayer] getName] \
      [$guide isConnectedToTerm] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    puts $file $line
  }
}
close $file

# GUIDES CLEAR OF THE PARTITIONS' EDGES
# The partitions' views leave a 1.08 um strip inside each side edge without
# obstructions, for their pins. A global route with the partitions open lays
# guides over that strip, and the detailed router then jogs on M6 into the
# partition's obstruction or its M6 supply pin and keeps the jog through every
# pass (run top-l: five shorts on three nets; run top-s: two on _00861_). New
# guides for such nets come from a session of its own
# (edge_guide_session.tcl) that closes each partition's box, grown by 0.6 um,
# on M1 to M6 and a band of M7 along its side edges.

proc on_partition { net } {
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] isBlock] } {
      return 1
    }
  }
  return 0
}

# Guides from the session for the named nets of the database file (in
# RESULTS_DIR) replace their guides in this session, and their wires go.
proc replace_edge_guides { block targets database log } {
  set tech [ord::get_db_tech]
  set guide_file $::env(RESULTS_DIR)/[file rootname $database]_guides.txt
  file delete $guide_file
  exec env EDGE_GUIDE_DB=$database EDGE_GUIDE_NETS=$targets EDGE_GUIDE_FILE=$guide_file \
    openroad -no_splash -exit -threads [sta::thread_count] \
    $::env(PROJECT_DIR)/flow/elevation_accumulator/edge_guide_session.tcl > $log 2>@1
  if { ![file exists $guide_file] } {
    utl::error FLW 90 "The edge guide session wrote no guides ($log)."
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
      utl::error FLW 91 "The edge guide session gave $name no guides."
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
  }
  utl::info FLW 83 "[llength $targets] nets on new guides clear of the partitions' edges."
}

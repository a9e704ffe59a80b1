source $::env(FLOW_LIB)/scan.tcl

# OUTLINE
# An L whose north-east notch (40% of the width, 45% of the height) is left for
# the safety processor. From south to north the long leg holds the south strip,
# tiles 0 to 2 and the spine, and the short leg holds the front end, the hub
# and tile 3. The notch's 45% then fixes the south strip's height, and the
# short leg's content fixes the width.
set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.270
set margin $::env(CORE_MARGIN)
set channel $::env(CHANNEL_WIDTH)

proc master_size { db name } {
  set master [$db findMaster $name]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}
lassign [master_size $db grid_tile] tile_width tile_height
lassign [master_size $db front_end] front_width front_height

# Top cells with their scan twins, the snapshot and its hold buffers
set hold_buffer [$db findMaster [lindex $::env(HOLD_BUF_CELL) 0]]
set cell_area 0.0
set macro_inputs 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    if { [$master getName] == "fakeram7_256x32" } {
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
      foreach mterm [$master getMTerms] {
        if { [$mterm getIoType] == "INPUT" && [$mterm getSigType] == "SIGNAL" } {
          incr macro_inputs
        }
      }
    }
    continue
  }
  set twin [scan_twin [$master getName]]
  if { $twin != "" } {
    set master [$db findMaster $twin]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}
set cell_area [expr {$cell_area + 5 * $macro_inputs * double([$hold_buffer getWidth]) * [$hold_buffer getHeight] / $micron / $micron}]

# Heights: the notch line is 55% of the height, and the long leg's core, which
# ends a margin below it, must hold the south strip, the tile row and the
# spine, since tile 2 has no other way west.
set spine $::env(SPINE_WIDTH)
set fixed [expr {2 * $margin + 2 * $tile_height + $spine}]
set strip [expr {$row_height * floor((0.55 * $fixed - 2 * $margin - $tile_height - $spine) / 0.45 / $row_height)}]
set height [expr {$fixed + $strip}]
set notch_y [expr {$row_height * ceil(0.55 * $height / $row_height)}]

# Widths: half of the top's logic, at the partitions' utilization, goes into
# the hub between the front end and tile 3.
# A column of rows west of the front end (FRONT_END_WEST_GAP) holds the
# disparity ports' buffers, between the ports and the front end's own pins. It
# takes its width from the hub's 30 um minimum, so that the die keeps its size.
set west_gap $::env(FRONT_END_WEST_GAP)
set hub_width [expr {max(30.0 - $west_gap, 0.5 * $cell_area / $::env(PARTITION_UTILIZATION) / $tile_height)}]
set long_leg [expr {2 * $margin + 3 * $tile_width + 2 * $channel}]
set short_leg [expr {2 * $margin + $west_gap + $front_width + $hub_width + $tile_width}]
set width [expr {$site_width * ceil(max($long_leg, $short_leg / 0.6) / $site_width)}]
set notch_x [expr {$site_width * ceil(0.6 * $width / $site_width)}]

set ::env(DIE_AREA) [format "0 0 %.3f 0 %.3f %.3f %.3f %.3f %.3f %.3f 0 %.3f" \
  $width $width $notch_y $notch_x $notch_y $notch_x $height $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f %.3f %.3f %.3f %.3f %.3f %.3f %.3f %.3f" \
  $margin $margin [expr {$width - $margin}] $margin [expr {$width - $margin}] [expr {$notch_y - $margin}] \
  [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] [expr {$notch_x - $margin}] [expr {$height - $margin}] \
  $margin [expr {$height - $margin}]]

# Positions for the floorplan script
set ::env(TOP_STRIP_HEIGHT) $strip
set ::env(TOP_NOTCH) [list $notch_x $notch_y]

utl::info FLW 30 [format "Top cells %.1f um2. Die %.3f x %.3f um, notch at (%.3f, %.3f), south strip %.2f um, hub %.1f um wide." \
  $cell_area $width $height $notch_x $notch_y $strip [expr {$notch_x - 2 * $margin - $west_gap - $front_width - $tile_width}]]

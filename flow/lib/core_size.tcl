# CORE SIZE
# The core holds the synthesized cells (flops counted as their scan twins),
# the macros and about five hold buffers in front of every macro input, at the
# specification's utilization. CORE_ASPECT_RATIO is height over width.
source $::env(FLOW_LIB)/scan.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set hold_buffer [$db findMaster [lindex $::env(HOLD_BUF_CELL) 0]]

set cell_area 0.0
set macro_area 0.0
set macro_inputs 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if { $twin != "" } {
    set master [$db findMaster $twin]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
    foreach mterm [$master getMTerms] {
      if { [$mterm getIoType] == "INPUT" && [$mterm getSigType] == "SIGNAL" } {
        incr macro_inputs
      }
    }
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set buffer_area [expr {5 * $macro_inputs * double([$hold_buffer getWidth]) * [$hold_buffer getHeight] / $micron / $micron}]
set core_area [expr {($cell_area + $macro_area + $buffer_area) / $::env(PARTITION_UTILIZATION)}]

# Width in sites and height in rows, so the core edges fall on the placement grid.
set site_width 0.054
set row_height 0.270
set width [expr {$site_width * ceil(sqrt($core_area / $::env(CORE_ASPECT_RATIO)) / $site_width)}]
set height [expr {$row_height * ceil($core_area / $width / $row_height)}]
set margin $::env(CORE_MARGIN)

# FROZEN CORE
# The outline is fixed with the RTL, so a partition whose core was frozen keeps
# that core (FROZEN_CORE, width and height in um, from the specification's
# Outline) however its cells change, as long as they fit within
# FROZEN_UTILIZATION_MAX of it.
if { [info exists ::env(FROZEN_CORE)] && $::env(FROZEN_CORE) != "" } {
  lassign $::env(FROZEN_CORE) width height
  if { abs($width / $site_width - round($width / $site_width)) > 1e-6 ||
       abs($height / $row_height - round($height / $row_height)) > 1e-6 } {
    utl::error FLW 12 "core_size: frozen core $width x $height um is off the site and row grid"
  }
  set frozen_utilization [expr {($cell_area + $macro_area + $buffer_area) / ($width * $height)}]
  utl::info FLW 13 [format "Frozen core %.3f x %.3f um: %.1f%% utilization, %.1f%% sized afresh." \
    $width $height [expr {100.0 * $frozen_utilization}] [expr {100.0 * $::env(PARTITION_UTILIZATION)}]]
  if { $frozen_utilization > $::env(FROZEN_UTILIZATION_MAX) } {
    utl::error FLW 14 [format "core_size: the cells need %.1f%% of the frozen core, more than %.0f%%" \
      [expr {100.0 * $frozen_utilization}] [expr {100.0 * $::env(FROZEN_UTILIZATION_MAX)}]]
  }
}

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]

utl::info FLW 10 [format "Cells %.1f um2, macros %.1f um2, hold buffers %.1f um2 for %d macro inputs." \
  $cell_area $macro_area $buffer_area $macro_inputs]
utl::info FLW 11 [format "Core %.3f x %.3f um at %.1f%% utilization." $width $height \
  [expr {100.0 * ($cell_area + $macro_area + $buffer_area) / ($width * $height)}]]

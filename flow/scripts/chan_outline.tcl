# ==========================================================================
# chan_outline.tcl -- partition outline from the synthesized area
# ==========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# Measured area
# --------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# --------------------------------------------------------------------------
# Core and die
# --------------------------------------------------------------------------

set utilization $::env(PARTITION_UTILIZATION)
set aspect      $::env(PARTITION_ASPECT)
set site_width  0.054
set row_height  0.270
set margin_x    1.080
set margin_y    2.160

# Taps are placed later, at a 25 um pitch in every row, and add about 1%
# to the cell area. They count in the utilization like any other cell.
set core_area  [expr {($cell_area * 1.02 + $macro_area) / $utilization}]
set width      [expr {sqrt($core_area / $aspect)}]
set width      [expr {ceil($width / ($site_width * 20)) * $site_width * 20}]
set height     [expr {ceil($core_area / $width / ($row_height * 4)) * $row_height * 4}]

# The bottom margin is a whole number of rows and of M4 tracks (0.048 um),
# so that the SRAM pins, stacked from the core edge, land on the tracks.
set die_width  [expr {$width + 2 * $margin_x}]
set die_height [expr {$height + 2 * $margin_y}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
                        [expr {$margin_x + $width}] [expr {$margin_y + $height}]]

puts [format "Outline: cells %.1f um2, SRAMs %.1f um2, core %.3f x %.3f um at %.1f%%" \
        $cell_area $macro_area $width $height [expr {100.0 * ($cell_area * 1.02 + $macro_area) / ($width * $height)}]]

# ==========================================================================
# top_congestion.tcl -- global route and spine track use
# ==========================================================================

read_db $::env(ODB)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# Global route
# --------------------------------------------------------------------------

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

global_route -allow_congestion -verbose \
  -congestion_report_file $::env(OUT)/top_congestion.rpt

# Use of each gcell's tracks, for the congestion picture
gui::dump_heatmap Routing $::env(OUT)/top_congestion.csv

# --------------------------------------------------------------------------
# Spine
# --------------------------------------------------------------------------

# The spine is the gap between the two rows of partitions, found by query
set row_tops {}
set row_bottoms {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend row_tops    [[$inst getBBox] yMax]
    lappend row_bottoms [[$inst getBBox] yMin]
  }
}
set spine_bottom [tcl::mathfunc::min {*}[lsort -integer -unique $row_tops]]
set spine_top    [tcl::mathfunc::max {*}[lsort -integer -unique $row_bottoms]]
set middle_x     [expr {[[$block getDieArea] xMax] / 2}]

# --------------------------------------------------------------------------
# Track use across the centre line
# --------------------------------------------------------------------------

# Each global-route guide that spans the spine's centre line takes one
# track of its layer there.
foreach layer_name {M2 M4 M6} {
  set crossing($layer_name) 0
  set tracks($layer_name) 0
  foreach y [[$block findTrackGrid [$tech findLayer $layer_name]] getGridY] {
    if {$y >= $spine_bottom && $y <= $spine_top} {
      incr tracks($layer_name)
    }
  }
}

foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set layer_name [[$guide getLayer] getName]
    if {![info exists crossing($layer_name)]} {
      continue
    }
    set box [$guide getBox]
    if {[$box xMin] < $middle_x && [$box xMax] > $middle_x
        && [$box yMin] >= $spine_bottom && [$box yMax] <= $spine_top} {
      incr crossing($layer_name)
    }
  }
}

puts [format "Spine: %.3f um high, centre line at x = %.3f um" \
        [expr {($spine_top - $spine_bottom) / double($dbu)}] [expr {$middle_x / double($dbu)}]]
puts [format "%-6s %8s %8s %7s" layer guides tracks use]
foreach layer_name {M2 M4 M6} {
  puts [format "%-6s %8d %8d %6.1f%%" $layer_name $crossing($layer_name) $tracks($layer_name) \
          [expr {100.0 * $crossing($layer_name) / max(1, $tracks($layer_name))}]]
}

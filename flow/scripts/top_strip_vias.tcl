# ==========================================================================
# top_strip_vias.tcl -- grid vias clear of the channel pin columns
# ==========================================================================

# The channel pins stand on M5 at the north and south die edges, on the
# tracks of the partition pins. Where such a track passes an M7 strap, the
# stacked via from the outermost rails up to the strap blocks the pin on
# M3 to M6 (release run rel_a: 75 of the 113 markers after ten router
# iterations, all within 0.6 um of the north edge). Those vias are taken
# out. Every rail keeps its other vias, which the check below counts.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set reach [expr {round(1.2 * $dbu)}]
set clear [expr {round(0.6 * $dbu)}]

# Pin columns at either edge
set columns {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box yMax] == [$die yMax] || [$box yMin] == [$die yMin]} {
      lappend columns [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}
set columns [lsort -integer $columns]

proc near_column {columns x clear} {
  foreach column $columns {
    if {abs($column - $x) < $clear} {
      return 1
    }
  }
  return 0
}

# Vias of the outermost rails
set removed 0
set kept [dict create]
set had  [dict create]
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      if {$y < [$die yMax] - $reach && $y > [$die yMin] + $reach} {
        continue
      }
      set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      dict incr had $name,$y
      dict incr kept $name,$y 0
      if {[near_column $columns $x $clear]} {
        odb::dbSBox_destroy $sbox
        incr removed
      } else {
        dict incr kept $name,$y
      }
    }
  }
}

# Each rail that had vias must keep some
dict for {rail count} $kept {
  if {$count == 0} {
    lassign [split $rail ,] name y
    utl::error FLW 950 "rail $name at [expr {double($y) / $dbu}] um has none of its [dict get $had $rail] vias left"
  }
}
puts "top_strip_vias: $removed grid vias removed at [llength $columns] pin columns,\
      [dict size $kept] outermost rails keep [tcl::mathop::+ {*}[dict values $kept]] vias"

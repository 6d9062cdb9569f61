# ==========================================================================
# clock_gate_place.tcl -- coarse clock gates beside their clock pins
# ==========================================================================

# The coarse gates of the RTL (instances u_icg of each gate wrapper) stand
# in a row just inside the core, next to the pin of the clock that they
# gate, so that the tree reaches them through one root buffer. They are
# held FIRM through global placement, so that the cells of their enables
# gather towards them, and detailed placement then legalizes them.

set block [ord::get_db_block]
set core  [$block getCoreArea]
set row   [lindex [$block getRows] 0]
set site_width  [[$row getSite] getWidth]
set row_height  [[$row getSite] getHeight]

proc snap {value step} {
  expr {int($value / $step) * $step}
}

set gates [dict create]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || ![string match *u_icg [$inst getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set pins [$clock_net getBTerms]
  if {[llength $pins] != 1} {
    utl::error FLW 911 "coarse gate [$inst getName] is not fed from a clock pin"
  }
  dict lappend gates [[lindex $pins 0] getName] $inst
}

dict for {clock insts} $gates {
  set pin_box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  # Second row in from the pin's edge, gates side by side on the pin
  set row_offset [expr {2 * $row_height}]
  if {$pin_y < ([$core yMin] + [$core yMax]) / 2} {
    set y [expr {[$core yMin] + $row_offset}]
  } else {
    set y [expr {[$core yMax] - $row_offset - $row_height}]
  }
  set count [llength $insts]
  set pitch [expr {[[[lindex $insts 0] getMaster] getWidth] + 2 * $site_width}]
  set x [snap [expr {$pin_x - $count * $pitch / 2}] $site_width]
  set x [expr {max($x, [snap [$core xMin] $site_width] + $site_width)}]

  foreach inst $insts {
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts "clock_gate_place: [$inst getName] at [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}] beside $clock"
    set x [expr {$x + $pitch}]
  }
}

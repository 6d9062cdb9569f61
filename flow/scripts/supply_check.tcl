# ==========================================================================
# supply_check.tcl -- every placed cell on the power grid
# ==========================================================================

# Runs after the last legalization of the placement stage. Cells added by
# repair get their supplies here, as the later stages would give them, and
# then every shape and every cell of VDD and VSS must reach the grid.

global_connect

set failures {}
foreach name {VDD VSS} {
  utl::teeStringBegin
  set grid_failed [catch {check_power_grid -net $name} grid_error]
  set grid_log [utl::teeStringEnd]
  if {$grid_failed} {
    lappend failures "$name: $grid_error"
  }
  foreach line [split $grid_log "\n"] {
    if {[regexp {WARNING|ERROR} $line]} {
      lappend failures "$name: $line"
    }
  }
}

if {[llength $failures] > 0} {
  foreach failure [lrange $failures 0 19] {
    puts "supply check: $failure"
  }
  utl::error FLW 905 "supply check failed with [llength $failures] failures"
}
puts "supply check: VDD and VSS reach every placed cell"

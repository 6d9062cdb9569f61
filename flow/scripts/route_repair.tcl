# ==========================================================================
# route_repair.tcl -- second routing pass over nets left with violations
# ==========================================================================

# The router can end with a few markers that its own iterations do not
# clear, seen at the corners of the SRAM pin edges. The wires of every net
# named in the report are removed and those nets are routed again, once.

set report $::env(REPORTS_DIR)/5_route_drc.rpt
set block  [ord::get_db_block]

set names {}
set stream [open $report r]
while {[gets $stream line] >= 0} {
  foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
    lappend names [string map {"\\" ""} $name]
  }
}
close $stream
set names [lsort -unique $names]

if {[llength $names] == 0} {
  puts "route_repair: no violations to repair"
} else {
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 912 "route_repair: net $name of the report is not in the design"
    }
    if {[$net isSpecial]} {
      utl::error FLW 913 "route_repair: supply net $name has a violation"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "route_repair: rerouting $name"
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1
}

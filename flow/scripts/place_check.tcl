# ==========================================================================
# place_check.tcl -- constraints, macros and supplies after global placement
# ==========================================================================

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set failures {}

# --------------------------------------------------------------------------
# Constraints that match nothing
# --------------------------------------------------------------------------

# The flow works from a canonical copy of the SDC, in which a pattern that
# matched nothing has already gone. The committed file is read once more
# and every warning or error it raises is a failure.
utl::teeStringBegin
set read_failed [catch {read_sdc $::env(CHECK_SDC_FILE)} read_error]
set sdc_log [utl::teeStringEnd]
if {$read_failed} {
  lappend failures "SDC: $read_error"
}
foreach line [split $sdc_log "\n"] {
  if {[regexp {WARNING|ERROR} $line]} {
    lappend failures "SDC: $line"
  }
}

# --------------------------------------------------------------------------
# Unconstrained endpoints
# --------------------------------------------------------------------------

# check_setup also lists endpoints that only a set_max_delay times (the
# first stage of a reset synchronizer). Those have a path and pass.
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_log [utl::teeStringEnd]
foreach line [split $setup_log "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "Warning: There are*unconstrained endpoints." $line]} {
    continue
  }
  set pin [get_pins -quiet $line]
  if {$pin ne ""} {
    utl::teeStringBegin
    report_checks -to $pin -format end
    set path_log [utl::teeStringEnd]
    if {![string match "*No paths found*" $path_log] && [string match "*max_delay*" $path_log]} {
      continue
    }
  }
  lappend failures "check_setup: $line"
}

# --------------------------------------------------------------------------
# Macros inside the core, placed and apart
# --------------------------------------------------------------------------

set core   [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro [$inst getName] is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] lies outside the core"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# --------------------------------------------------------------------------
# Supplies
# --------------------------------------------------------------------------

# Cells added since the floorplan are connected as the later stages would
# do it. Then every supply pin of every instance is on VDD or VSS, and both
# nets carry the grid.
global_connect
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
      incr floating
      if {$floating <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on the grid"
      }
    }
  }
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getSWires]] == 0} {
    lappend failures "supply net $name has no grid"
  }
}
if {$floating > 10} {
  lappend failures "... $floating supply pins off the grid in all"
}

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/place_check.txt w]
foreach failure $failures {
  puts $report $failure
}
puts $report "[llength $failures] failures"
close $report

if {[llength $failures] > 0} {
  foreach failure [lrange $failures 0 19] {
    puts "place check: $failure"
  }
  utl::error FLW 903 "placement check failed with [llength $failures] failures"
}
puts "place check: constraints, macros and supplies clean"

# ==========================================================================
# power.tcl -- standard-cell power of the idle and workload runs
# ==========================================================================

# The block at SS, the corner of the targets, with its SPEF, each run's switching
# from its VCD. POWER_RUNS holds name and VCD pairs.

set block_level  block
set block_mode   func
set block_corner slow
set out          $::env(POWER_OUT)
set scope        $::env(POWER_SCOPE)
file mkdir $out

source [file join [file dirname [info script]] .. flat_timing load_block.tcl]

# --------------------------------------------------------------------------
# Power of each run
# --------------------------------------------------------------------------

# Standard cells are the sequential, combinational and clock groups. The
# SRAMs (macro group) are left out, as the target asks.
proc cell_power {report} {
  set total 0.0
  set found 0
  foreach line [split [read [set handle [open $report]]] "\n"] {
    if {[regexp {^(Sequential|Combinational|Clock)\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> group watts]} {
      set total [expr {$total + $watts}]
      incr found
    }
  }
  close $handle
  if {$found != 3} {
    puts "Error: $report lacks a power group"
    exit 2
  }
  return $total
}

foreach {run vcd} $::env(POWER_RUNS) {
  if {![file readable $vcd]} {
    puts "Error: no VCD for $run at $vcd"
    exit 2
  }
  read_vcd -scope $scope $vcd
  report_activity_annotation > $out/${run}_annotation.txt
  report_power -digits 6 > $out/${run}_power.txt
  set handle [open $out/${run}_annotation.txt]
  set annotation [read $handle]
  close $handle
  # A VCD that misses part of the design leaves those pins at the default
  # activity, which reads as a plausible but wrong figure
  if {![regexp {vcd\s+(\d+)} $annotation -> from_vcd] || ![regexp {unannotated\s+(\d+)} $annotation -> missing]} {
    puts "Error: the activity annotation of $run cannot be read"
    exit 2
  }
  set annotated_pct [expr {100.0 * $from_vcd / ($from_vcd + $missing)}]
  puts [format "note: %s switching of %.1f%% of the pins from the VCD" $run $annotated_pct]
  if {$annotated_pct < 95.0} {
    puts "Error: only [format %.1f $annotated_pct]% of the pins of $run are annotated from its VCD"
    exit 2
  }
  set power_mw [expr {1000.0 * [cell_power $out/${run}_power.txt]}]
  puts [format "standard_cell_power_mw_%s %.4f" $run $power_mw]
}

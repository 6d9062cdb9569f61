# ==========================================================================
# flat_timing.tcl -- block setup and hold across the hierarchy
# ==========================================================================

# One mode and one corner a session: FLAT_MODE, FLAT_CORNER, FLAT_OUT,
# and the netlists and SPEF of load_block.tcl. FLAT_LEVEL chan times the
# partition alone.

set block_mode   $::env(FLAT_MODE)
set block_corner $::env(FLAT_CORNER)
set block_level  [expr {[info exists ::env(FLAT_LEVEL)] ? $::env(FLAT_LEVEL) : "block"}]
set slack_limit  [expr {[info exists ::env(FLAT_SLACK_LIMIT_PS)] ? $::env(FLAT_SLACK_LIMIT_PS) : 0.0}]
set out          $::env(FLAT_OUT)
file mkdir $out

source [file join [file dirname [info script]] load_block.tcl]

# --------------------------------------------------------------------------
# Annotation and constraint checks
# --------------------------------------------------------------------------

set stem $out/${block_level}_${block_mode}_$block_corner
report_parasitic_annotation -report_unannotated > $stem.annotation
check_setup -verbose > $stem.check_setup

# A boundary net that reads as partly annotated has lost the partition's
# part of its parasitics, which makes its timing optimistic, so it fails
# the run. Unannotated drivers (ties, unconnected scan inputs) are noted.
set handle [open $stem.annotation]
set annotation [read $handle]
close $handle
set partial 0
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
set unannotated 0
regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
puts "note: $unannotated unannotated and $partial partly annotated drivers"

# A register data input that no constrained path reaches means a register
# without a clock, as behind a clock gate whose enable the case analysis
# holds at 1 (run T11: 35,446 endpoints), and fails the run. Only the
# first stages of the reset synchronizers, which the raw-reset bounds
# alone reach, may stand unconstrained.
set handle [open $stem.check_setup]
set unconstrained_data {}
foreach line [split [read $handle] "\n"] {
  set name [string trim $line]
  if {[string match */D $name] && ![string match {*/stage1$*/D} $name]} {
    lappend unconstrained_data $name
  }
}
close $handle
puts "note: [llength $unconstrained_data] register data inputs unconstrained"
foreach name [lrange $unconstrained_data 0 4] {
  puts "note:   $name"
}

# --------------------------------------------------------------------------
# Slack
# --------------------------------------------------------------------------

set figures {}
foreach {check side} {setup max hold min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  dict set figures ${check}_wns_ps [format %.1f $worst]
  dict set figures ${check}_tns_ps [format %.1f $total]
}

# The top's part of each raw reset path, up to the partitions
set reset_arrivals {}
if {$block_level eq "block"} {
  set reset_arrivals [raw_reset_pin_arrivals]
  lassign [lindex $reset_arrivals 0] name arrival
  dict set figures raw_reset_pin_ps [format %.1f $arrival]
  set handle [open $stem.raw_reset w]
  puts $handle "raw reset arrival at the first cell inputs inside the partitions, bound $raw_reset_pin_bound ps"
  foreach entry $reset_arrivals {
    puts $handle [format "%-40s %8.1f" {*}$entry]
  }
  close $handle
}

set summary [open $stem.summary w]
puts $summary "mode $block_mode corner $block_corner level $block_level"
dict for {name value} $figures {
  puts $summary [format "%-14s %10s" $name $value]
}
close $summary

# --------------------------------------------------------------------------
# Worst paths
# --------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $stem.setup
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $stem.setup
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end > $stem.hold
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $stem.hold

# Paths that cross a partition boundary, which neither level times alone
if {$block_level eq "block"} {
  set boundary [get_pins u_chan*/*]
  report_checks -path_delay max -through $boundary -group_path_count 10 \
    -endpoint_path_count 1 -format end > $stem.boundary
  report_checks -path_delay min -through $boundary -group_path_count 10 \
    -endpoint_path_count 1 -format end >> $stem.boundary
}

# --------------------------------------------------------------------------
# Figure
# --------------------------------------------------------------------------

set line "flat_timing_${block_level}_${block_mode}_$block_corner"
dict for {name value} $figures {
  append line " $name $value"
}
puts "$line partly_annotated $partial unconstrained_data [llength $unconstrained_data] limit $slack_limit"

set failed [expr {$partial > 0 || [llength $unconstrained_data] > 0}]
if {[dict exists $figures raw_reset_pin_ps] && [dict get $figures raw_reset_pin_ps] > $raw_reset_pin_bound} {
  puts "raw reset over its bound of $raw_reset_pin_bound ps at [lindex $reset_arrivals 0 0]"
  set failed 1
}
foreach name {setup_wns_ps hold_wns_ps} {
  if {[dict get $figures $name] < $slack_limit} {
    set failed 1
  }
}
exit $failed

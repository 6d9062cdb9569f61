# ==========================================================================
# top_timing.tcl -- placed top, slack and worst paths by corner
# ==========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TIMING_ODB) 3_place.sdc
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/top_timing.rpt
set out [open $report w]

# --------------------------------------------------------------------------
# Summary
# --------------------------------------------------------------------------

puts $out [format "%-8s %12s %12s %12s" corner "setup WNS" "setup TNS" "hold WNS"]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $out [format "%-8s %12.1f %12.1f %12.1f" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
close $out

# --------------------------------------------------------------------------
# Paths
# --------------------------------------------------------------------------

report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -format end >> $report
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew} \
  -digits 1 >> $report
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1 >> $report

# Paths into and out of the partitions, through their timing models
set partition_pins [get_pins -of_objects [get_cells u_chan*]]
report_checks -path_delay max -corner slow -to $partition_pins -group_path_count 5 \
  -format end >> $report
report_checks -path_delay max -corner slow -from [get_cells u_chan*] -group_path_count 5 \
  -format end >> $report
report_checks -unconstrained -path_delay max -corner slow -group_path_count 1 >> $report

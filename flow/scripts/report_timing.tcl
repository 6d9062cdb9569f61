# ==========================================================================
# report_timing.tcl -- slack of a database at one corner
# ==========================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set corner   $::env(REPORT_CORNER)
set reports  $::env(REPORT_DIR)

# --------------------------------------------------------------------------
# Libraries, database, constraints
# --------------------------------------------------------------------------

source $platform/liberty_suppressions.tcl
set corner_tag [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner_tag}_nldm_*.lib*] {
    if {![string match *250407* $lib]} {
      read_liberty $lib
    }
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

read_db $::env(REPORT_ODB)
source $platform/setRC.tcl
read_sdc $::env(REPORT_SDC)
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

set stem $reports/timing_$corner
report_tns > $stem.summary
report_wns >> $stem.summary
report_worst_slack -max >> $stem.summary
report_worst_slack -min >> $stem.summary
report_tns -min >> $stem.summary

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout cap slew} -digits 1 > $stem.setup
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -digits 1 > $stem.hold
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stem.electrical

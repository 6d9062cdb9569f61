# ==========================================================================
# eco_repair.tcl -- electrical and timing repair of an ECO round
# ==========================================================================

# Sourced by eco.tcl (repair rounds) and eco_boundary.tcl (the boundary
# edits, with ECO_BOUNDARY_REPAIR 1 the first repair round as well). The
# session has the level's SDC, propagated clocks and the start's
# extraction read; nets that the round creates have no parasitics yet.
#
# ECO_SETUP_MARGIN  setup margin of the repair, ps
# ECO_HOLD_MARGIN   hold margin of the repair, ps
# ECO_CASE_PORTS    input ports held low by case analysis in function mode

proc eco_repair {} {
  set_dont_use $::env(DONT_USE_CELLS)

  # repair_design skips a net whose value case analysis fixes, and the
  # flow buffers no port under case analysis. ECO_CASE_PORTS (test_mode,
  # held low in function mode) are freed for the electrical repair alone,
  # so that their nets across the die get a buffer tree, and held again
  # after it.
  set case_ports [get_ports $::env(ECO_CASE_PORTS)]
  unset_case_analysis $case_ports
  set slew_margin [expr {[env_var_exists_and_non_empty SLEW_MARGIN] ? $::env(SLEW_MARGIN) : 0}]
  set cap_margin  [expr {[env_var_exists_and_non_empty CAP_MARGIN] ? $::env(CAP_MARGIN) : 0}]
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose
  set_case_analysis 0 $case_ports
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
}

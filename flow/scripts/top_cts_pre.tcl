# ==========================================================================
# top_cts_pre.tcl -- clock wire model before the top's tree
# ==========================================================================

# The tree is routed on M5 to M7, so it is estimated on M5 rather than
# with the platform's average clock wire.
set_wire_rc -clock -layer M5

# The plan's own trunk to the partition pins, where the run asks for it
if {[info exists ::env(TOP_CLOCK_TRUNK)] && $::env(TOP_CLOCK_TRUNK)} {
  source $::env(TOP_CLOCK_TRUNK_TCL)
}

# ==========================================================================
# eco_reroute.tcl -- named nets routed again on a routed level (trial)
# ==========================================================================

# Runs in the flow's environment (any FLOW_VARIANT) on a routed, filled
# database copied in as 6_eco_start.odb with its SDC, like eco.tcl, and
# writes 6_1_fill.odb. The nets of ECO_REROUTE_NETS lose their wires and
# are routed again on their own guides between the kept wires of every
# other net (eco_route.tcl, scope changed); no cell changes.
#
# Sign-off's routing check finds a corner-spacing marker on M3 that the
# router's own count does not (E7v, E10v and R6v: the same two nets of
# the crossbar's response buffer for u_chan4). This stage is a trial of
# routing those two nets again alone; it is not part of the chain. On
# E10v the router's count stood at 376 markers after five iterations
# (419 after the first), all in the kept wires, and the trial was stopped
# (runs/rrs_top_route.rst section 19).
#
# ECO_REROUTE_NETS  the nets, by full name
# ECO_THREADS       threads

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc

set block [ord::get_db_block]
set_thread_count $::env(ECO_THREADS)
set ::env(ECO_ROUTE_SCOPE) changed

source [file join [file dirname [file normalize [info script]]] eco_route.tcl]

remove_fillers
# The routed database keeps no guides for them: the nets get new ones
# from an incremental global route, which takes a net whose pins were
# connected again as changed
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental
set nets [dict create]
foreach name $::env(ECO_REROUTE_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    # The database keeps the brackets of hierarchical names escaped
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    utl::error FLW 990 "eco_reroute: no net $name"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  dict set nets [$net getName] $net
}
global_route -end_incremental
puts "eco_reroute: [dict size $nets] nets lose their wires and get new guides"
eco_route::route $block $nets $::env(REPORTS_DIR)/6_eco_drc.rpt \
  $::env(RESULTS_DIR)/eco_maze.log $::env(REPORTS_DIR)/6_eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

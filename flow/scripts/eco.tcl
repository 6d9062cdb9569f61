# ==========================================================================
# eco.tcl -- electrical and timing repair on a routed level
# ==========================================================================

# Runs in the flow's environment (FLOW_VARIANT eco) on the routed, filled
# database of the base variant, copied in as 6_eco_start.odb with its SDC
# and SPEF, and writes 6_1_fill.odb, from which the flow's final report and
# GDS steps run as for any variant.
#
# ECO_SDC           the level's function-mode SDC
# ECO_EDITS         0 for a no-op round (no edit, every wire kept)
# ECO_SETUP_MARGIN  setup margin of the repair, ps
# ECO_HOLD_MARGIN   hold margin of the repair, ps
# ECO_THREADS       threads of every step
# ECO_CASE_PORTS    input ports held low by case analysis in function mode
# ECO_CLOCK_LEAF_SPAN_UM  clock leaves wider than this are split (optional)
# ECO_GLOBAL_ROUTE  full: every net is routed globally again
# ECO_RESET_TRUNK_UPPER, ECO_RESET_PORT  with a full global route, the raw
#                   reset trunk of the boundary round keeps the clock layers
# ECO_TAP_ALIGN     0: the top registers' tap is left as built (tap_align.tcl)

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc

set block [ord::get_db_block]
set_thread_count $::env(ECO_THREADS)
set edits [expr {![info exists ::env(ECO_EDITS)] || $::env(ECO_EDITS)}]

# --------------------------------------------------------------------------
# Constraints and parasitics
# --------------------------------------------------------------------------

# Scan controls stay free as in the flow, so that shift paths get hold
# repair too
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# The base's own extraction from the flow's final report, read for each
# corner. An extraction in this session would drop the router's patch
# wires from the database (run C11: 13,786 minimum-area markers on M2 at
# sign-off with no edit at all), so the database is never extracted here.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_start.spef
}

proc eco_report {stage} {
  puts "eco: $stage"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
eco_report "before repair"

# --------------------------------------------------------------------------
# Long clock leaves are split in two
# --------------------------------------------------------------------------

# A leaf buffer whose sinks spread wider than ECO_CLOCK_LEAF_SPAN_UM (half
# perimeter) drives long wires, and its far sinks see a slow clock edge.
# Its sinks are cut in two halves along the wider side. A second buffer of
# the same cell, on the same input net, takes one half, and each buffer
# stands at the centre of its half, so that the depth of the branch is
# unchanged.
proc split_clock_leaves {block span_um} {
  set dbu [[$block getTech] getDbUnitsPerMicron]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        lappend sinks $iterm
      }
    }
    if {$driver eq "" || [llength $sinks] < 4 ||
        ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set points {}
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      lappend points [list $x $y $iterm]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {($width + $height) <= $span_um * $dbu} {
      continue
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set points [lsort -integer -index $axis $points]
    set half [expr {[llength $points] / 2}]
    set first [lrange $points 0 [expr {$half - 1}]]
    set second [lrange $points $half end]

    set input [[$driver findITerm A] getNet]
    set name "[$driver getName]_split"
    set clone [odb::dbInst_create $block [$driver getMaster] $name]
    set clone_net [odb::dbNet_create $block "[$net getName]_split"]
    $clone_net setSigType CLOCK
    [$clone findITerm A] connect $input
    [$clone findITerm Y] connect $clone_net
    foreach point $second {
      set iterm [lindex $point 2]
      $iterm disconnect
      $iterm connect $clone_net
    }
    foreach {inst group} [list $driver $first $clone $second] {
      set cx [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap p $group {lindex $p 0}]]] / [llength $group])}]
      set cy [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap p $group {lindex $p 1}]]] / [llength $group])}]
      $inst setLocation $cx $cy
      $inst setPlacementStatus PLACED
    }
    puts [format "eco: clock leaf %s split, %d and %d sinks over %.1f um" \
            [$net getName] [llength $first] [llength $second] [expr {double($width + $height) / $dbu}]]
    incr split
  }
  return $split
}

# --------------------------------------------------------------------------
# Cells as they stand, without the fillers
# --------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] eco_route.tcl]
source [file join [file dirname [file normalize [info script]]] eco_repair.tcl]
interp alias {} cell_state {} eco_route::cell_state

remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

# The level's own layer settings, as in its global route step.
# ECO_GLOBAL_ROUTE full routes every net globally again after the edits,
# with the flow's arguments, in place of an incremental round: on T11,
# whose repair added 2,552 cells, the incremental round had not ended
# after 64 minutes in FastRoute's maze routing.
source $::env(PRE_GLOBAL_ROUTE_TCL)
set full_global_route [expr {[env_var_exists_and_non_empty ECO_GLOBAL_ROUTE] &&
                             $::env(ECO_GLOBAL_ROUTE) eq "full"}]
if {!$full_global_route} {
  global_route -start_incremental
}

# The top registers' tap is aligned to the partitions' registers on this
# round's extraction (tap_align.tcl), where the level has that tap and
# ECO_TAP_ALIGN is not 0
set tap_nets [dict create]
if {$edits && [$block findNet clk_top_tap] ne "NULL" &&
    (![info exists ::env(ECO_TAP_ALIGN)] || $::env(ECO_TAP_ALIGN))} {
  source [file join [file dirname [file normalize [info script]]] tap_align.tcl]
  set tap_nets [tap_align::run $block]
  eco_report "tap aligned"
}

if {$edits} {
  if {[env_var_exists_and_non_empty ECO_CLOCK_LEAF_SPAN_UM]} {
    puts "eco: [split_clock_leaves $block $::env(ECO_CLOCK_LEAF_SPAN_UM)] clock leaves split"
  }
  eco_repair
}

# Unchanged cells are locked, so that legalization moves only new,
# resized and moved ones
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# --------------------------------------------------------------------------
# Nets of new, resized or moved cells lose their wires
# --------------------------------------------------------------------------

set added 0
set changed 0
set removed 0
set nets [dict create]
set now [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set now $name 1
  if {[dict exists $before $name]} {
    if {[dict get $before $name] eq [cell_state $inst]} {
      continue
    }
    incr changed
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name entry} $before {
  if {![dict exists $now $name]} {
    incr removed
  }
}

set nets [eco_route::select $block $before [dict merge $nets $tap_nets]]
puts "eco: $added cells added, $changed resized or moved, $removed removed"

if {$full_global_route} {
  if {[env_var_exists_and_non_empty ECO_ROUTE_SCOPE] && $::env(ECO_ROUTE_SCOPE) ne "all"} {
    utl::error FLW 948 "ECO_GLOBAL_ROUTE full needs ECO_ROUTE_SCOPE all"
  }
  set grt_args [expr {[env_var_exists_and_non_empty GLOBAL_ROUTE_ARGS] ? $::env(GLOBAL_ROUTE_ARGS) :
                      "-congestion_iterations 30 -congestion_report_iter_step 5 -verbose"}]
  # The raw reset trunk of the boundary round keeps the clock layers
  # (ECO_RESET_TRUNK_UPPER with ECO_RESET_PORT, eco_route::global_route_round)
  set trunk_source ""
  set trunk_nets {}
  if {[env_var_exists_and_non_empty ECO_RESET_TRUNK_UPPER] && $::env(ECO_RESET_TRUNK_UPPER)} {
    lassign [eco_route::reset_trunk $block $::env(ECO_RESET_PORT)] trunk_source trunk_nets
    puts "eco: reset trunk of $::env(ECO_RESET_PORT), [llength $trunk_nets] nets from [$trunk_source getName]"
  }
  eco_route::global_route_round $block $grt_args $::env(REPORTS_DIR)/6_eco_congestion.rpt \
    $trunk_source $trunk_nets eco
} else {
  global_route -end_incremental
}

# --------------------------------------------------------------------------
# Detailed routing of the changed nets
# --------------------------------------------------------------------------

eco_route::route $block $nets $::env(REPORTS_DIR)/6_eco_drc.rpt \
  $::env(RESULTS_DIR)/eco_maze.log $::env(REPORTS_DIR)/6_eco_antennas.log

# --------------------------------------------------------------------------
# Fill, supplies and the result
# --------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

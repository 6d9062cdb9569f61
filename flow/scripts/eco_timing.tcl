# ==========================================================================
# eco_timing.tcl -- timing repair on the routed database
# ==========================================================================

# The last setup and hold misses after detailed routing are repaired on
# extracted parasitics. Only new and resized cells may move, and only their
# nets are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(RRS_SDC)
set_propagated_clock [all_clocks]

# --------------------------------------------------------------------------
# Extracted parasitics, one set for both corners
# --------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_eco_before.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

puts "eco: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# --------------------------------------------------------------------------
# Cells as they stand
# --------------------------------------------------------------------------

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# Unchanged cells are locked, so that legalization moves only new and
# resized ones
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] &&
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
# Nets of new, resized or moved cells are routed again
# --------------------------------------------------------------------------

set added 0
set changed 0
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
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
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $added cells added, $changed resized or moved, [dict size $nets] nets to route again"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1

# --------------------------------------------------------------------------
# Fill, supplies and the result
# --------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_eco_after.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_eco_after.spef
}
puts "eco: after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db $::env(RESULTS_DIR)/5_route_eco.odb

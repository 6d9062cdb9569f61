# ==========================================================================
# eco_flat.tcl -- flat-timing round on a routed top: flavours only
# ==========================================================================

# Runs in the flow's environment (its own FLOW_VARIANT) on the routed,
# filled database of the round before, copied in as 6_eco_start.odb with
# its SDC and SPEF, and writes 6_1_fill.odb, as eco_vt.tcl does. Like that
# round it only swaps cells between threshold-voltage flavours in place,
# so no cell moves, no wire changes and the base's extraction stays exact.
#
# It mends two things that the threshold-voltage round, which times the
# partitions by their views and holds one slew limit for every pin, can
# leave behind:
#
# 1. Flat setup. ECO_FLAT_PATHS lists the top's cells on the whole
#    block's setup paths under a margin (scripts/flat_timing/flat_paths.tcl
#    on the same netlists and extraction). Each goes one flavour faster
#    (RVT to LVT, LVT to SLVT). The views leave the partitions' derates
#    out of their output arcs, so such paths can meet at the views and
#    miss flat (run F3v: -7.8 ps flat from a partition's reset
#    synchronizer into the response buffer of input 6). The top's cells
#    on a raw reset's path to a partition entry near its 300 ps bound
#    (marked "reset") go to SLVT, the flavour that the boundary round
#    gave the reset trunk: the leakage round guards setup but not that
#    flat bound, and took the trunk to RVT on F3v (332.6 ps at
#    u_chan3's first cell).
# 2. Pin slew limits. Every pin over its own limit (the partitions' data
#    inputs allow 100 ps, the views' max_transition) has the driver of its
#    net, then the drivers of that driver's inputs, go one flavour faster,
#    up to ECO_FLAT_SLEW_PASSES times; a pin still over its limit fails
#    the round (FLW 972). The leakage round checks the level's 320 ps
#    limit only, and left 15 partition pins over 100 ps on F3v.
#
# A swap on a hold path under ECO_HOLD_MARGIN is undone, as in eco_vt.tcl;
# the round fails if setup or hold at the views ends under zero (FLW 973).
#
# ECO_SDC            the level's function-mode SDC
# ECO_FLAT_PATHS     flat_paths.tcl's list
# ECO_HOLD_MARGIN    hold margin, ps
# ECO_FLAT_SLEW_PASSES  slew passes (3 if unset)
# ECO_THREADS        threads

source $::env(SCRIPTS_DIR)/load.tcl

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db {*}[hier_options] $::env(RESULTS_DIR)/6_eco_start.odb
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}

set block [ord::get_db_block]
set_thread_count $::env(ECO_THREADS)

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_start.spef
}

set hold_margin $::env(ECO_HOLD_MARGIN)
set slew_passes [expr {[env_var_exists_and_non_empty ECO_FLAT_SLEW_PASSES] ? $::env(ECO_FLAT_SLEW_PASSES) : 3}]

# Pins over their own slew limit, from the timer's own check
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin slack]} {
      lappend pins $pin
    } elseif {[string match *VIOLATED* $line]} {
      utl::error FLW 970 "eco_flat: unread slew report line: $line"
    }
  }
  return $pins
}

proc flat_report {stage} {
  puts "eco_flat: $stage"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -violators
}

# --------------------------------------------------------------------------
# Swaps
# --------------------------------------------------------------------------

proc faster_twin {master_name} {
  if {[regexp {^(.*_ASAP7_75t_)(L|R)$} $master_name -> base vt]} {
    return [expr {$vt eq "R" ? "${base}L" : "${base}SL"}]
  }
  return ""
}

# A standard cell of RVT or LVT, not held, that drives no clock net
proc swappable {inst} {
  if {$inst eq "NULL" || [$inst isDoNotTouch]} {
    return 0
  }
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [faster_twin [$master getName]] eq ""} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

# A cell is swapped once for the paths; a slew pass may take it one
# flavour further (again = 1)
set swaps [dict create]
proc swap_faster {inst {again 0}} {
  global swaps
  if {![swappable $inst]} {
    return 0
  }
  set name [$inst getName]
  if {!$again && [dict exists $swaps $name]} {
    return 0
  }
  set old [[$inst getMaster] getName]
  set master [[ord::get_db] findMaster [faster_twin $old]]
  if {$master eq "NULL"} {
    utl::error FLW 971 "eco_flat: no master [faster_twin $old]"
  }
  if {![dict exists $swaps $name]} {
    dict set swaps $name $old
  }
  $inst swapMaster $master
  return 1
}

# The database keeps the brackets of flattened names escaped, the timer's
# reports do not
set by_name [dict create]
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ {}} [$inst getName]] $inst
}

flat_report "before"

# --------------------------------------------------------------------------
# 1. Cells on flat setup paths under the margin
# --------------------------------------------------------------------------

set handle [open $::env(ECO_FLAT_PATHS)]
set listed 0
set missing 0
set faster 0
set reset_faster 0
foreach line [split [read $handle] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[llength $line] != 3 || [lindex $line 2] ni {setup reset}} {
    utl::error FLW 974 "eco_flat: unread line in $::env(ECO_FLAT_PATHS): $line"
  }
  lassign $line name slack kind
  incr listed
  if {![dict exists $by_name $name]} {
    incr missing
    continue
  }
  set inst [dict get $by_name $name]
  if {$kind eq "reset"} {
    # To SLVT, in up to two steps
    incr reset_faster [swap_faster $inst 1]
    incr reset_faster [swap_faster $inst 1]
  } else {
    incr faster [swap_faster $inst]
  }
}
close $handle
if {$missing} {
  utl::error FLW 975 "eco_flat: $missing of the $listed listed cells are not in the database"
}
puts "eco_flat: $listed listed cells, $faster on setup paths one flavour faster, $reset_faster flavour steps on raw reset paths"

# --------------------------------------------------------------------------
# 2. Pins over their own slew limit
# --------------------------------------------------------------------------

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

for {set pass 1} {$pass <= $slew_passes} {incr pass} {
  set pins [slew_violators]
  if {![llength $pins]} {
    break
  }
  set changed 0
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      utl::error FLW 976 "eco_flat: slew report names $name, which is no pin or port"
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    incr changed [swap_faster $driver 1]
    # A sharper edge at the driver's input gives a sharper one at its output
    foreach input [$driver getITerms] {
      set input_net [$input getNet]
      if {![$input isInputSignal] || $input_net eq "NULL" || [$input_net getSigType] eq "CLOCK"} {
        continue
      }
      set source [net_driver $input_net]
      if {$source ne "NULL"} {
        incr changed [swap_faster $source 1]
      }
    }
  }
  puts "eco_flat: slew pass $pass, [llength $pins] pins over their limit, $changed cells one flavour faster"
}
set left [slew_violators]
if {[llength $left]} {
  utl::error FLW 972 "eco_flat: [llength $left] pins still over their slew limit: [lrange $left 0 9]"
}

# --------------------------------------------------------------------------
# Hold: swaps on paths under the hold margin are undone
# --------------------------------------------------------------------------

proc path_cells {path_end} {
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port] || [$pin is_hierarchical] ||
        [get_property $pin direction] ne "output"} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst ne "NULL" && $inst ne ""} {
      lappend cells $inst
    }
  }
  return $cells
}
set undone 0
foreach end [find_timing_paths -path_delay min -slack_max $hold_margin \
               -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
  foreach inst [path_cells $end] {
    set name [$inst getName]
    if {[dict exists $swaps $name]} {
      $inst swapMaster [[ord::get_db] findMaster [dict get $swaps $name]]
      dict unset swaps $name
      incr undone
    }
  }
}
puts "eco_flat: $undone swaps undone for hold"

# --------------------------------------------------------------------------
# Result
# --------------------------------------------------------------------------

flat_report "after"
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco_flat: %d cells changed flavour, none moved, no wire changed; setup %.1f ps, hold %.1f ps" \
        [dict size $swaps] $setup $hold]
if {$setup < 0 || $hold < 0} {
  utl::error FLW 973 "eco_flat: setup $setup ps or hold $hold ps under zero at the views"
}
if {[llength [slew_violators]]} {
  utl::error FLW 972 "eco_flat: pins over their slew limit after the hold undo"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

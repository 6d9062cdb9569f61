# ==========================================================================
# eco_pin.tcl -- drivers of pins over their slew limit, on extraction
# ==========================================================================

# Runs in the flow's environment (FLOW_VARIANT eco_pin) on the routed,
# filled database of the round before, copied in as 6_eco_start.odb with
# its SDC and SPEF, and writes 6_1_fill.odb like eco.tcl.
#
# A repair round's new nets have no parasitics in its own session
# (EST-0027, timed as no wire), so a buffer that the round places far from
# its load is judged without its wire. On run E9 the second round put a
# BUFx2 (wire23290) 77 um from u_chan5/xreq_rx_data[24], whose extracted
# slew then read 162.9 ps at SS against the partition view's 100 ps. This
# round reads the extraction of the round before, in which those nets
# have their wires, and repairs only the pins that it shows over their own
# limit: the driver of each such pin is swapped to a stronger buffer or
# inverter of the same flavour (dbInst swapMaster keeps the connections,
# and the net keeps its extracted parasitics), the smallest one that
# brings every pin of the net to its limit less ECO_PIN_SLEW_MARGIN_PS and
# keeps setup and hold through the cell. That adds no cell and no net,
# so it creates nothing that its own session would time without wire.
# Hold is then repaired at the views, whose input checks now carry the
# partition's derates (view_derate.tcl). The new and swapped cells alone
# are legalized; the global route is
# incremental, and the detailed route follows ECO_ROUTE_SCOPE
# (eco_route.tcl: all, the default, routes every net again on its guides).
#
# ECO_SDC                 the level's function-mode SDC
# ECO_SETUP_MARGIN        setup margin, ps
# ECO_HOLD_MARGIN         hold margin of the swaps and of the hold repair, ps
# ECO_PIN_SLEW_MARGIN_PS  a repaired net's pins end at their limit less this
# ECO_THREADS             threads
# ECO_ROUTE_SCOPE         all (default) or changed (eco_route.tcl)

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc

set block [ord::get_db_block]
set_thread_count $::env(ECO_THREADS)

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
# The round before's extraction, never an extraction of this session
# (eco.tcl: one here would drop the router's patch wires)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_start.spef
}

set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin  $::env(ECO_HOLD_MARGIN)
set slew_margin  $::env(ECO_PIN_SLEW_MARGIN_PS)

proc pin_report {stage} {
  puts "eco_pin: $stage"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators
}

# Pins over their slew limit at any corner, as {pin limit slew}, from the
# timer's own check report. A line of the report's table that does not
# parse stops the round.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 2
  set text [sta::redirect_string_end]
  set violators {}
  set table 0
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "max slew*" $line] || [string match "Pin *" $line] ||
        [string match "---*" $line]} {
      if {[string match "Pin *" $line]} {
        set table 1
      }
      continue
    }
    if {!$table} {
      continue
    }
    if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)$} $line -> pin limit slew]} {
      utl::error FLW 970 "eco_pin: unparsed line of the slew check: $line"
    }
    lappend violators [list $pin $limit $slew]
  }
  return $violators
}

# --------------------------------------------------------------------------
# Stronger cells of the same function and flavour
# --------------------------------------------------------------------------

set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use $pattern
}
proc usable {name} {
  foreach pattern $::dont_use {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return [expr {[[ord::get_db] findMaster $name] ne "NULL"}]
}

# Drive strengths in the library's order
set ladders {
  BUF {2 3 4 4f 5 6f 8 10 12 12f 16f 24}
  INV {1 2 3 4 5 6 8 11 13}
}
proc stronger {master_name} {
  if {![regexp {^(BUF|INV)x([0-9]+f?)_ASAP7_75t_(L|R|SL)$} $master_name -> kind size vt]} {
    return {}
  }
  set ladder [dict get $::ladders $kind]
  set at [lsearch -exact $ladder $size]
  if {$at < 0} {
    return {}
  }
  set names {}
  foreach next [lrange $ladder [expr {$at + 1}] end] {
    set name ${kind}x${next}_ASAP7_75t_$vt
    if {[usable $name]} {
      lappend names $name
    }
  }
  return $names
}

proc worst_through {inst side} {
  set worst ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] && ![$iterm isInputSignal]} {
      continue
    }
    set slack [get_property [get_pins [$iterm getName]] slack_$side]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

proc is_clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] eco_route.tcl]
interp alias {} cell_state {} eco_route::cell_state

pin_report "before"
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}

source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# Each violating pin's limit, by net
set limits [dict create]
foreach entry [slew_violators] {
  lassign $entry pin_name limit slew
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    utl::error FLW 971 "eco_pin: no pin $pin_name"
  }
  set net_name [get_full_name [get_nets -of_objects $pin]]
  dict lappend limits $net_name [list $pin_name $limit]
  puts [format "eco_pin: %s at %.1f ps, limit %.1f ps" $pin_name $slew $limit]
}

proc net_meets {pins} {
  foreach entry $pins {
    lassign $entry pin_name limit
    set slew [get_property [get_pins $pin_name] slew_max]
    if {$slew > $limit - $::slew_margin} {
      return 0
    }
  }
  return 1
}

set swapped [dict create]
set unrepaired {}
dict for {net_name pins} $limits {
  set net [$block findNet $net_name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [$driver isDoNotTouch] || [is_clock_cell $driver]} {
    lappend unrepaired $net_name
    continue
  }
  set old [[$driver getMaster] getName]
  set setup_before [worst_through $driver max]
  set hold_before  [worst_through $driver min]
  set done 0
  foreach name [stronger $old] {
    $driver swapMaster [[ord::get_db] findMaster $name]
    set setup [worst_through $driver max]
    set hold  [worst_through $driver min]
    set setup_floor [expr {min($setup_before, $setup_margin)}]
    set hold_floor  [expr {min($hold_before, $hold_margin)}]
    if {[net_meets $pins] && $setup >= $setup_floor && $hold >= $hold_floor} {
      set done 1
      break
    }
  }
  if {!$done} {
    $driver swapMaster [[ord::get_db] findMaster $old]
    lappend unrepaired $net_name
    puts "eco_pin: net $net_name, driver [$driver getName] ($old) not repaired"
    continue
  }
  dict set swapped [$driver getName] $old
  set worst 0
  foreach entry $pins {
    set worst [expr {max($worst, [get_property [get_pins [lindex $entry 0]] slew_max])}]
  }
  puts [format "eco_pin: net %s, driver %s %s to %s, worst pin slew now %.1f ps" \
          $net_name [$driver getName] $old $name $worst]
}

# A pin still over its limit, or a new one, stops the round
set left [slew_violators]
if {[llength $unrepaired] > 0 || [llength $left] > 0} {
  foreach entry $left {
    puts "eco_pin: still over the limit: $entry"
  }
  utl::error FLW 972 "eco_pin: [llength $unrepaired] nets not repaired, [llength $left] pins over their limit"
}

# --------------------------------------------------------------------------
# Hold at the partitions' views
# --------------------------------------------------------------------------

# The views carry the partition's own derates at their input checks since
# view_derate.tcl; without them the second round repaired the boundary
# paths against checks that were up to 10 ps short at FF (E9v: views +9.8
# ps at u_chan1/scan_in[3], flat timing -1.0 ps). Hold is repaired here
# with ECO_HOLD_MARGIN. A hold buffer's new net has no wire in this
# session, which makes its delay, and so the hold that it adds, read
# short, never long.
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -hold -hold_margin $hold_margin -verbose

# --------------------------------------------------------------------------
# Legalization of the new and swapped cells, routing
# --------------------------------------------------------------------------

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

# Nets of every new, swapped or moved cell
set nets [dict create]
set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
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
set nets [eco_route::select $block $before $nets]
puts "eco_pin: [dict size $swapped] drivers swapped, $added hold cells added, $changed cells swapped or moved in all"
global_route -end_incremental
eco_route::route $block $nets $::env(REPORTS_DIR)/6_eco_drc.rpt \
  $::env(RESULTS_DIR)/eco_maze.log $::env(REPORTS_DIR)/6_eco_antennas.log

pin_report "after, wires of the swapped cells' nets not yet extracted"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# ==========================================================================
# eco_vt.tcl -- threshold-voltage round on a routed level
# ==========================================================================

# Runs in the flow's environment (its own FLOW_VARIANT) on the routed,
# filled database of the round before, copied in as 6_eco_start.odb with
# its SDC and SPEF, and writes 6_1_fill.odb, from which the flow's final
# report and GDS steps run as for any variant.
#
# The round only swaps the threshold-voltage flavour of cells in place
# (LVT or RVT to SLVT for setup, slew and the raw reset's bound, and back
# where hold needs it). A hold path has no cell to slow down at the top:
# the short paths run from a partition pin straight to a register, or
# through RVT hold buffers (E2). ASAP7's three
# flavours of a cell differ in their implant layers only: outline, pins
# and obstructions are the same, so no cell moves and no wire changes,
# and the base's extraction stays exact for every net. This is why the
# round's slack is the sign-off's slack, where a round that adds cells
# reroutes the top and sees its new nets without wires (EST-0027).
#
# Clock-network cells (a cell that drives a clock net) are never touched,
# so latencies stay as they are. With ECO_LEAKAGE_TIERS_PS set, logic
# with setup slack then goes to RVT (vt_leakage.tcl), in the same way.
#
# ECO_SDC              the level's function-mode SDC
# ECO_SETUP_MARGIN     setup margin, ps
# ECO_HOLD_MARGIN      hold margin, ps; a swap that leaves less is undone
# ECO_SLEW_LIMIT_PS    pin slew limit of the level, ps
# ECO_SLEW_MARGIN_PS   the driver of a pin within this of the limit is swapped
# ECO_SLEW_TARGET_MARGIN_PS  loads are lightened down to the limit less this
# ECO_RESET_PINS       pins whose raw-reset arrival is bounded (optional)
# ECO_RESET_BOUND_PS   that bound, ps
# ECO_THREADS          threads
# ECO_LEAKAGE_*        leakage recovery to RVT, optional (vt_leakage.tcl)

source $::env(SCRIPTS_DIR)/load.tcl

# The level's SDC is read once, alone: the revision's SDC sets its port
# delays with reference pins, which a second copy must not replace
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

set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin  $::env(ECO_HOLD_MARGIN)
set slew_limit   $::env(ECO_SLEW_LIMIT_PS)
set slew_margin  $::env(ECO_SLEW_MARGIN_PS)

proc vt_report {stage} {
  puts "eco_vt: $stage"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -violators
  report_checks -path_delay max -format end -group_path_count 5
}

# --------------------------------------------------------------------------
# Which cells may change flavour
# --------------------------------------------------------------------------

proc slvt_twin {master_name} {
  if {[regexp {^(.*_ASAP7_75t_)(L|R)$} $master_name -> base]} {
    return ${base}SL
  }
  return ""
}

# A cell may change if it is a standard cell of LVT or RVT, not fixed by
# dont_touch, and drives no clock net
proc swappable {inst} {
  if {$inst eq "NULL" || [$inst isDoNotTouch]} {
    return 0
  }
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    return 0
  }
  if {[slvt_twin [$master getName]] eq ""} {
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

# A cell of any flavour, with the same conditions
proc swappable_any {inst} {
  if {$inst eq "NULL" || [$inst isDoNotTouch]} {
    return 0
  }
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" ||
      ![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName]]} {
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

# Every swap is recorded with the master before it, so that it can be
# undone and counted
set swaps [dict create]
set lighter [dict create]
proc swap_to {inst master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 960 "eco_vt: no master $master_name"
  }
  # dbInst swapMaster keeps the location, orientation and connections,
  # and the timer follows it
  $inst swapMaster $master
  return $master_name
}
proc swap_up {inst} {
  global swaps
  set name [$inst getName]
  set old [[$inst getMaster] getName]
  set new [slvt_twin $old]
  if {![dict exists $swaps $name]} {
    dict set swaps $name $old
  }
  swap_to $inst $new
}

# Cells on a path, by their output pins. The database keeps the brackets
# of a flattened hierarchical name escaped (u_xport/g_bank\[0\].u_bank/...),
# where the timer's full name has them plain, so the instance is mapped
# by object, not looked up by name: a lookup by name missed every cell
# under a generate block.
proc path_cells {path_end} {
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port] || [$pin is_hierarchical] ||
        [get_property $pin direction] ne "output"} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst eq "NULL" || $inst eq ""} {
      utl::error FLW 961 "eco_vt: no database instance for [get_full_name $pin]"
    }
    lappend cells $inst
  }
  return $cells
}

vt_report "before"

# --------------------------------------------------------------------------
# Setup: cells on every path under the margin go to SLVT
# --------------------------------------------------------------------------

for {set pass 1} {$pass <= 12} {incr pass} {
  set ends [find_timing_paths -path_delay max -slack_max $setup_margin \
              -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack]
  # The paths are read before any swap: a path found before an edit
  # is not read after it
  set cells {}
  foreach end $ends {
    lappend cells {*}[path_cells $end]
  }
  set changed 0
  foreach inst [lsort -unique $cells] {
    if {[swappable $inst]} {
      swap_up $inst
      incr changed
    }
  }
  puts [format "eco_vt: setup pass %d, %d endpoints under %s ps, %d cells to SLVT" \
          $pass [llength $ends] $setup_margin $changed]
  if {!$changed} {
    break
  }
}

# --------------------------------------------------------------------------
# Raw reset up to the bounded pins
# --------------------------------------------------------------------------

# The partitions' Liberty views carry a setup check at their reset pins
# that includes the partition's own clock latency, so the top's bound to
# those pins is read here from the arrival at the pin itself.
proc reset_arrival {pin} {
  set worst 0
  foreach rf {rise fall} {
    set arrival [get_property [get_pins $pin] arrival_max_$rf]
    if {$arrival ne "" && $arrival > $worst} {
      set worst $arrival
    }
  }
  return $worst
}
if {[env_var_exists_and_non_empty ECO_RESET_PINS]} {
  set bound $::env(ECO_RESET_BOUND_PS)
  foreach pattern $::env(ECO_RESET_PINS) {
    foreach pin [get_pins $pattern] {
      set name [get_full_name $pin]
      set before [reset_arrival $name]
      if {$before <= $bound - $setup_margin} {
        continue
      }
      set cells {}
      foreach end [find_timing_paths -path_delay max -to $pin -group_path_count 1] {
        lappend cells {*}[path_cells $end]
      }
      set changed 0
      foreach inst $cells {
        if {[swappable $inst]} {
          swap_up $inst
          incr changed
        }
      }
      puts [format "eco_vt: raw reset at %s %.1f ps, %d cells to SLVT, now %.1f ps (bound %s)" \
              $name $before $changed [reset_arrival $name] $bound]
    }
  }
}

# --------------------------------------------------------------------------
# Slew: drivers of pins near the limit go to SLVT
# --------------------------------------------------------------------------

set slew_pins {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set worst 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins -quiet [$iterm getName]]
    if {$pin eq ""} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  if {$worst > $slew_limit - $slew_margin} {
    # The driver, and the drivers of its inputs, since a sharper edge at
    # the driver's input gives a sharper one at its output
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      if {[swappable $driver]} {
        swap_up $driver
      }
      foreach input [$driver getITerms] {
        set input_net [$input getNet]
        if {![$input isInputSignal] || $input_net eq "NULL" || [$input_net getSigType] eq "CLOCK"} {
          continue
        }
        foreach source [$input_net getITerms] {
          if {[$source isOutputSignal] && [swappable [$source getInst]]} {
            swap_up [$source getInst]
          }
        }
      }
      lappend slew_pins [$net getName]
    }
  }
}
puts "eco_vt: [llength $slew_pins] drivers of nets within $slew_margin ps of the $slew_limit ps slew limit to SLVT"

# A net still over the limit less ECO_SLEW_TARGET_MARGIN_PS with its
# driver at SLVT has its load lightened: an RVT input is 3 to 7% smaller
# than the same SLVT input (AO22x1 B1: 0.370, 0.384 and 0.397 fF for RVT,
# LVT and SLVT), so its loads go one flavour slower, each kept only if
# every path through it (and every check at its inputs) still meets setup
# with ECO_SETUP_MARGIN. Registers are left as they are.
proc slower_twin {master_name} {
  if {[regexp {^(.*_ASAP7_75t_)(SL|L)$} $master_name -> base vt]} {
    return [expr {$vt eq "SL" ? "${base}L" : "${base}R"}]
  }
  return ""
}
proc setup_slack_through {inst} {
  set worst ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] && ![$iterm isInputSignal]} {
      continue
    }
    set slack [get_property [get_pins [$iterm getName]] slack_max]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}
proc net_worst_slew {net} {
  set worst 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set slew [get_property [get_pins [$iterm getName]] slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}
set slew_target [expr {$slew_limit - ([env_var_exists_and_non_empty ECO_SLEW_TARGET_MARGIN_PS] ?
                                      $::env(ECO_SLEW_TARGET_MARGIN_PS) : 0)}]
set lightened 0
foreach name [lsort -unique $slew_pins] {
  set net [$block findNet $name]
  set before [net_worst_slew $net]
  if {$before <= $slew_target} {
    continue
  }
  foreach round {1 2} {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [net_worst_slew $net] <= $slew_target} {
        continue
      }
      set inst [$iterm getInst]
      set inst_name [$inst getName]
      if {![swappable_any $inst] || [dict exists $swaps $inst_name] ||
          [[$inst getMaster] isSequential]} {
        continue
      }
      set old [[$inst getMaster] getName]
      set new [slower_twin $old]
      if {$new eq ""} {
        continue
      }
      swap_to $inst $new
      set slack [setup_slack_through $inst]
      if {$slack ne "" && $slack < $setup_margin} {
        swap_to $inst $old
        continue
      }
      if {![dict exists $lighter $inst_name]} {
        dict set lighter $inst_name $old
      }
      incr lightened
    }
  }
  puts [format "eco_vt: net %s, worst pin slew %.1f ps, %.1f ps with lighter loads" \
          $name $before [net_worst_slew $net]]
}
puts "eco_vt: $lightened load swaps to a slower flavour"

# --------------------------------------------------------------------------
# Hold: swaps on paths under the hold margin are undone
# --------------------------------------------------------------------------

for {set pass 1} {$pass <= 6} {incr pass} {
  set undone 0
  set cells {}
  foreach end [find_timing_paths -path_delay min -slack_max $hold_margin \
                 -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
    lappend cells {*}[path_cells $end]
  }
  foreach inst [lsort -unique $cells] {
    set name [$inst getName]
    if {[dict exists $swaps $name] && [[$inst getMaster] getName] ne [dict get $swaps $name]} {
      swap_to $inst [dict get $swaps $name]
      dict unset swaps $name
      incr undone
    }
  }
  puts "eco_vt: undo pass $pass, $undone swaps undone"
  if {!$undone} {
    break
  }
}

# --------------------------------------------------------------------------
# Leakage recovery (optional): logic with setup slack to RVT
# --------------------------------------------------------------------------

if {[env_var_exists_and_non_empty ECO_LEAKAGE_TIERS_PS]} {
  source [file join [file dirname [info script]] vt_leakage.tcl]
}

# --------------------------------------------------------------------------
# Result
# --------------------------------------------------------------------------

set count 0
dict for {name old} [dict merge $swaps $lighter] {
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] ne $old} {
    incr count
  }
}
vt_report "after"
puts "eco_vt: $count cells changed flavour, none moved, no wire changed"

set slvt 0
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    incr cells
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
      incr slvt
    }
  }
}
puts [format "eco_vt: SLVT %d of %d standard cells (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# ==========================================================================
# cts_post.tcl -- SRAM clocks, propagated constraints and repair
# ==========================================================================

set block [ord::get_db_block]

# --------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# --------------------------------------------------------------------------

proc clock_leaf_nets {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set drives_sink 0
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match clkbuf_* [$inst getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      } else {
        set drives_sink 1
      }
    }
    if {$drives_sink} {
      lappend leaves $current
    }
  }
  return $leaves
}

proc net_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return {}
}

foreach entry $::rrs_sram_clocks {
  lassign $entry inst_name net_name
  set inst [$block findInst $inst_name]
  set clock_pin [$inst findITerm clk]
  lassign [$clock_pin getAvgXY] found pin_x pin_y

  set best {}
  set best_distance {}
  foreach leaf [clock_leaf_nets [$block findNet $net_name]] {
    set location [net_driver_location $leaf]
    if {$location eq {}} {
      continue
    }
    lassign $location x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    utl::error FLW 910 "no clock leaf found for $inst_name on $net_name"
  }
  $clock_pin connect $best
  puts "cts_post: $inst_name joined [$best getName], driver [expr {$best_distance / 1000.0}] um away"
}

# --------------------------------------------------------------------------
# Long register leaves
# --------------------------------------------------------------------------

# The tree builder halves a sparse group's region alternately across and
# along it, so a tall, narrow group gets leaves that run most of its
# height (run C18: the free clock's registers, 84.5 um, 64.7 ps of clock
# slew at TT). A register leaf wider than CHAN_CLOCK_LEAF_SPAN_UM is cut
# in two by location, each half under a buffer of the leaf's cell at its
# centre, at the same depth.
source [file join [file dirname [info script]] eco_split.tcl]
foreach leaf [eco_split::clock_leaves $block $::env(CHAN_CLOCK_LEAF_SPAN_UM)] {
  lassign $leaf net_name loads span
  puts "cts_post: clock leaf $net_name split, $loads loads over $span um"
}

# --------------------------------------------------------------------------
# Constraints on the built tree, then repair
# --------------------------------------------------------------------------

# Port budgets count from the propagated arrival at the port registers
# once the tree exists, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(RRS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The tree builder's delay buffers come out of the late branches of
# core_clk, down to a window of CHAN_CLOCK_WINDOW ps above the earliest
# register (clock_balance.tcl).
source $::env(CLOCK_BALANCE_TCL)
set core_net [[$block findBTerm core_clk] getNet]

# Delay ahead of the coarse gates goes below them, where it runs only
# while its gate is open
foreach port {core_clk chan_clk} {
  set root [[$block findBTerm $port] getNet]
  lassign [clock_balance::span [dict values [clock_balance::arrivals $root]]] low high
  clock_balance::below_gates $root *_free_gate/u_icg
  lassign [clock_balance::span [dict values [clock_balance::arrivals $root]]] moved_low moved_high
  puts [format "cts_post: %s registers %.1f to %.1f ps, %.1f to %.1f with the delay below the gates (%d buffers below)" \
          $port $low $high $moved_low $moved_high $clock_balance::moved]
}

lassign [clock_balance::span [dict values [clock_balance::arrivals $core_net]]] low high
clock_balance::trim $core_net $low [expr {$low + $::env(CHAN_CLOCK_WINDOW)}]
lassign [clock_balance::span [dict values [clock_balance::arrivals $core_net]]] trimmed_low trimmed_high
puts [format "cts_post: core_clk registers %.1f to %.1f ps before the trim, %.1f to %.1f after, %d delay buffers out" \
        $low $high $trimmed_low $trimmed_high $clock_balance::removed]

# The deepest gated branches keep their depth, so the early branches are
# then raised into a window of CHAN_CLOCK_RAISE ps below the latest
# register, with BUFx12 as the pad.
clock_balance::raise $core_net [expr {$trimmed_high - $::env(CHAN_CLOCK_RAISE)}] $trimmed_high BUFx12_ASAP7_75t_L
lassign [clock_balance::span [dict values [clock_balance::arrivals $core_net]]] raised_low raised_high
puts [format "cts_post: core_clk registers %.1f to %.1f ps after raising, %d pad buffers in" \
        $raised_low $raised_high $clock_balance::padded]
write_db $::env(RESULTS_DIR)/4_1_pre_repair.odb

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

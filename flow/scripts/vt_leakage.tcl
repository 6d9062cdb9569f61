# ==========================================================================
# vt_leakage.tcl -- logic with setup slack to RVT, to recover leakage
# ==========================================================================

# Sourced by eco_vt.tcl after its own passes, in the same session, when
# ECO_LEAKAGE_TIERS_PS is set. The plan's threshold-voltage rule: LVT is
# the primary flavour (flip-flops, clock buffers, clock gates, taps and
# ties), RVT takes logic with slack, SLVT only the critical paths. The
# flow's repairs pick the fastest flavour that meets the clock, and leave
# LVT and SLVT logic on paths with hundreds of ps to spare; at SS, 0.63 V
# and 100 C those cells leak about seven times more than at TT.
#
# Tiers in descending order of setup slack (ECO_LEAKAGE_TIERS_PS): in each,
# every candidate whose worst setup slack at its outputs is above the tier
# goes to its RVT twin in one step, then swaps of that round are undone
# cell by cell on every path that falls under ECO_LEAKAGE_SETUP_MARGIN_PS,
# on every net whose pin slew rises above the slew limit less
# ECO_LEAKAGE_SLEW_MARGIN_PS, and on every path under the hold margin.
# No cell moves and no wire changes (the three flavours share outline,
# pins and obstructions), so the extraction read by this session stays
# exact.
#
# Candidates: standard logic cells of LVT or SLVT with a signal output,
# not sequential (flip-flops and clock gates stay LVT), not a tie, not
# dont_touch, driving no clock net, and not changed by the passes of
# eco_vt.tcl before this one.
#
# ECO_LEAKAGE_TIERS_PS          tiers, ps, descending (e.g. "200 120 60")
# ECO_LEAKAGE_SETUP_MARGIN_PS   setup slack every swap must leave, ps
# ECO_LEAKAGE_SLEW_MARGIN_PS    distance to the slew limit, ps

set leak_tiers        $::env(ECO_LEAKAGE_TIERS_PS)
set leak_setup_margin $::env(ECO_LEAKAGE_SETUP_MARGIN_PS)
set leak_slew_margin  $::env(ECO_LEAKAGE_SLEW_MARGIN_PS)

proc rvt_twin {master_name} {
  if {[regexp {^(.*_ASAP7_75t_)(SL|L)$} $master_name -> base]} {
    return ${base}R
  }
  return ""
}

# Worst setup slack at a cell's connected outputs; "" where no
# constrained path passes
proc output_setup_slack {inst} {
  set worst ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set slack [get_property [get_pins [$iterm getName]] slack_max]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

proc leakage_candidate {inst changed} {
  if {![swappable_any $inst] || [dict exists $changed [$inst getName]]} {
    return 0
  }
  set master [$inst getMaster]
  if {[$master isSequential] || [string match TIE* [$master getName]] ||
      [rvt_twin [$master getName]] eq ""} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# Standard-cell leakage at the slow corner, W: the leakage column of
# report_power's sequential, combinational and clock groups (leakage does
# not depend on activity; the macro group is left out)
proc slow_leakage {} {
  set report $::env(RESULTS_DIR)/vt_leakage_power.txt
  report_power -corner slow -digits 6 > $report
  set handle [open $report]
  set text [read $handle]
  close $handle
  set total 0.0
  set found 0
  foreach line [split $text "\n"] {
    if {[regexp {^(Sequential|Combinational|Clock)\s+\S+\s+\S+\s+(\S+)\s+\S+} $line -> group watts]} {
      set total [expr {$total + $watts}]
      incr found
    }
  }
  if {$found != 3} {
    utl::error FLW 962 "vt_leakage: $report lacks a power group"
  }
  return $total
}

# Undo, among the cells of $recovered, those on the given path ends;
# returns the number undone. An undone cell is not tried again in a later
# tier ($::leak_rejected).
proc undo_on_paths {ends recovered_var} {
  upvar $recovered_var recovered
  set undone 0
  set cells {}
  foreach end $ends {
    lappend cells {*}[path_cells $end]
  }
  foreach inst [lsort -unique $cells] {
    set name [$inst getName]
    if {[dict exists $recovered $name]} {
      swap_to $inst [dict get $recovered $name]
      dict unset recovered $name
      dict set ::leak_rejected $name 1
      incr undone
    }
  }
  return $undone
}

set changed_before [dict merge $swaps $lighter]
set recovered [dict create]
set ::leak_rejected [dict create]
set leakage_before [slow_leakage]
puts [format "vt_leakage: standard-cell leakage at SS before %.4f mW" [expr {$leakage_before * 1e3}]]

foreach tier $leak_tiers {
  # Slacks are read for every candidate before any swap of the tier
  set batch {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $recovered $name] || [dict exists $::leak_rejected $name] ||
        ![leakage_candidate $inst $changed_before]} {
      continue
    }
    set slack [output_setup_slack $inst]
    if {$slack eq "" || $slack > $tier} {
      lappend batch $inst
    }
  }
  foreach inst $batch {
    set old [[$inst getMaster] getName]
    dict set recovered [$inst getName] $old
    swap_to $inst [rvt_twin $old]
  }
  # Each pass reads up to ten paths an endpoint under the margin; a path
  # whose swaps are undone can uncover another through the same endpoint,
  # so the passes go on until none of them holds a swapped cell
  set undone_setup 0
  set setup_passes 0
  for {set pass 1} {$pass <= 60} {incr pass} {
    set setup_passes $pass
    set ends [find_timing_paths -path_delay max -slack_max $leak_setup_margin \
                -group_path_count 20000 -endpoint_path_count 10 -unique_paths_to_endpoint -sort_by_slack]
    set undone [undo_on_paths $ends recovered]
    incr undone_setup $undone
    if {!$undone} {
      break
    }
  }
  if {$undone} {
    utl::error FLW 963 "vt_leakage: tier $tier still has swapped cells on paths under $leak_setup_margin ps after $pass passes"
  }
  # Slew: a swapped driver of a net whose pins come near the limit
  set undone_slew 0
  dict for {name old} $recovered {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" &&
          [net_worst_slew $net] > $slew_limit - $leak_slew_margin} {
        swap_to $inst $old
        dict unset recovered $name
        dict set ::leak_rejected $name 1
        incr undone_slew
        break
      }
    }
  }
  # Hold: a smaller input capacitance speeds the driver ahead of a
  # swapped cell, so paths under the hold margin are read too
  set undone_hold 0
  for {set pass 1} {$pass <= 6} {incr pass} {
    set ends [find_timing_paths -path_delay min -slack_max $hold_margin \
                -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack]
    set undone [undo_on_paths $ends recovered]
    incr undone_hold $undone
    if {!$undone} {
      break
    }
  }
  if {$undone} {
    utl::error FLW 964 "vt_leakage: tier $tier still has swapped cells on paths under the $hold_margin ps hold margin"
  }
  puts [format "vt_leakage: tier %s ps, %d cells to RVT, undone %d for setup (%d passes), %d for slew, %d for hold; worst setup slack %.1f ps" \
          $tier [llength $batch] $undone_setup $setup_passes $undone_slew $undone_hold [sta::time_sta_ui [sta::worst_slack_cmd max]]]
}

set leakage_after [slow_leakage]
puts [format "vt_leakage: %d cells to RVT, standard-cell leakage at SS %.4f mW, was %.4f mW" \
        [dict size $recovered] [expr {$leakage_after * 1e3}] [expr {$leakage_before * 1e3}]]
set swaps [dict merge $swaps $recovered]

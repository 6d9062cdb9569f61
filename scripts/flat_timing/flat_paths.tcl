# ==========================================================================
# flat_paths.tcl -- the top's cells on flat setup paths under a margin
# ==========================================================================

# Plain OpenSTA, one mode and one corner, on the netlists and SPEF of
# load_block.tcl (TOP_NETLIST, TOP_SPEF, CHAN_NETLIST, CHAN_SPEF and
# FLAT_TOP_CONSTRAINTS as for flat_timing.tcl). Every setup path of the
# whole block whose slack is under FLAT_PATHS_MARGIN_PS is listed, one
# endpoint a path, and each of the top's own cells on it (an output pin
# that is not inside a partition) is written to FLAT_PATHS_OUT with the
# worst slack of the listed paths through it. Every raw reset entry into
# a partition whose flat arrival is within FLAT_PATHS_RESET_MARGIN_PS of
# the bound that flat_timing.tcl holds (the top's part, 300 ps) has the
# top's cells on its latest path listed too, marked "reset", with the
# bound less the arrival as their slack. The flat-timing round
# (flow/scripts/eco_flat.tcl) reads the file.
#
# The views that the top's rounds time against leave the partitions'
# timing derates out of their output arcs, so a path that leaves a
# partition can read better there than flat (run F3v: +25.6 ps at the
# views' worst core_clk endpoint, -7.8 ps flat at the response buffer of
# input 6).

set block_mode   $::env(FLAT_MODE)
set block_corner $::env(FLAT_CORNER)
set block_level  block
set margin       $::env(FLAT_PATHS_MARGIN_PS)
set reset_margin $::env(FLAT_PATHS_RESET_MARGIN_PS)
set out          $::env(FLAT_PATHS_OUT)

source [file join [file dirname [info script]] load_block.tcl]

proc top_cells_of {path_end} {
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port] || [$pin is_hierarchical] ||
        [get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_full_name [get_cells -of_objects $pin]]
    set inside 0
    foreach partition $::partitions {
      if {[string first "$partition/" $cell] == 0} {
        set inside 1
      }
    }
    if {!$inside} {
      lappend cells $cell
    }
  }
  return $cells
}

set worst_ps [sta::time_sta_ui [sta::worst_slack_cmd max]]

set cells [dict create]
set paths 0
foreach path_end [find_timing_paths -path_delay max -slack_max $margin \
                    -group_path_count 10000 -endpoint_path_count 1 -sort_by_slack] {
  incr paths
  set slack [get_property $path_end slack]
  foreach cell [top_cells_of $path_end] {
    if {![dict exists $cells $cell] || $slack < [dict get $cells $cell]} {
      dict set cells $cell $slack
    }
  }
}

# Raw resets: the top's part up to the first cells inside the partitions
set reset_cells [dict create]
set reset_entries 0
set raw_resets [get_ports {core_rst_n ch*_rst_n}]
foreach entry [raw_reset_pin_arrivals] {
  lassign $entry name arrival
  set slack [expr {$raw_reset_pin_bound - $arrival}]
  if {$slack >= $reset_margin} {
    continue
  }
  incr reset_entries
  foreach path_end [find_timing_paths -from $raw_resets -through [get_pins $name] -path_delay max] {
    foreach cell [top_cells_of $path_end] {
      if {![dict exists $reset_cells $cell] || $slack < [dict get $reset_cells $cell]} {
        dict set reset_cells $cell $slack
      }
    }
  }
}

set handle [open $out w]
puts $handle "# flat_paths.tcl, mode $block_mode, corner $block_corner: $paths setup paths under $margin ps,\
  worst [format %.1f $worst_ps] ps; the top's cells on them and their worst slack (ps)"
dict for {cell slack} $cells {
  puts $handle [format "%s %.1f setup" $cell $slack]
}
dict for {cell slack} $reset_cells {
  puts $handle [format "%s %.1f reset" $cell $slack]
}
close $handle
puts [format "flat_paths: %d setup paths under %s ps (worst %.1f ps), %d of the top's cells on them" \
        $paths $margin $worst_ps [dict size $cells]]
puts [format "flat_paths: %d raw reset entries within %s ps of the %s ps bound, %d of the top's cells on them" \
        $reset_entries $reset_margin $raw_reset_pin_bound [dict size $reset_cells]]

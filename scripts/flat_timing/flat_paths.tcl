# ==========================================================================
# flat_paths.tcl -- the top's cells on flat setup paths under a margin
# ==========================================================================

# Plain OpenSTA, one mode and one corner, on the netlists and SPEF of
# load_block.tcl (TOP_NETLIST, TOP_SPEF, CHAN_NETLIST, CHAN_SPEF and
# FLAT_TOP_CONSTRAINTS as for flat_timing.tcl). Every setup path of the
# whole block whose slack is under FLAT_PATHS_MARGIN_PS is listed, one
# endpoint a path, and each of the top's own cells on it (an output pin
# that is not inside a partition) is written to FLAT_PATHS_OUT with the
# worst slack of the listed paths through it. The flat-timing round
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
set out          $::env(FLAT_PATHS_OUT)

source [file join [file dirname [info script]] load_block.tcl]

set worst_ps [sta::time_sta_ui [sta::worst_slack_cmd max]]

set cells [dict create]
set paths 0
foreach path_end [find_timing_paths -path_delay max -slack_max $margin \
                    -group_path_count 10000 -endpoint_path_count 1 -sort_by_slack] {
  incr paths
  set slack [get_property $path_end slack]
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port] || [$pin is_hierarchical] ||
        [get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_full_name [get_cells -of_objects $pin]]
    set inside 0
    foreach partition $partitions {
      if {[string first "$partition/" $cell] == 0} {
        set inside 1
      }
    }
    if {$inside} {
      continue
    }
    if {![dict exists $cells $cell] || $slack < [dict get $cells $cell]} {
      dict set cells $cell $slack
    }
  }
}

set handle [open $out w]
puts $handle "# flat_paths.tcl, mode $block_mode, corner $block_corner: $paths setup paths under $margin ps,\
  worst [format %.1f $worst_ps] ps; the top's cells on them and their worst slack (ps)"
dict for {cell slack} $cells {
  puts $handle [format "%s %.1f" $cell $slack]
}
close $handle
puts [format "flat_paths: %d setup paths under %s ps (worst %.1f ps), %d of the top's cells on them" \
        $paths $margin $worst_ps [dict size $cells]]

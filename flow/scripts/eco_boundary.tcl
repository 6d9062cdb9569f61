# ==========================================================================
# eco_boundary.tcl -- raw reset trunk and boundary hold on the routed top
# ==========================================================================

# Runs in the flow's environment (FLOW_VARIANT eco, the first ECO round) on
# the flow's routed, filled top, copied in as 6_eco_start.odb with its SDC
# and SPEF, and writes 6_1_fill.odb.
#
# Two edits that the repair rounds cannot make, because the top's own
# timing does not show what they fix, and slew headroom for the wires
# that the round routes again:
#
# - The raw core_rst_n reaches the partition pins through the repair's
#   tree of small buffers (319.5 ps to u_chan7 on run E4, against the
#   top's 300 ps). The partition view's setup check at the reset pin adds
#   214 ps to that bound, so repair sees no miss. The tree is replaced by a
#   trunk along the spine with a tap buffer at each pair of pins.
# - The views read hold at the partitions' crossbar outputs up to 5.7 ps
#   better than flat timing (run E4: +3.7 ps against -2.0 ps at FF). Every
#   top register that such a path reaches below ECO_BOUNDARY_HOLD_MARGIN
#   at the views gets a buffer ahead of its data pin, where setup allows.
#   The same holds for a partition input that a top input port reaches
#   (the scan feedthrough).
# - Nets whose slew is mostly their wire's (many loads over a wide area)
#   are split among clones of their driver, and clock leaves over a wide
#   area are split in two (eco_split.tcl).
#
# ECO_SDC                      the top's function-mode SDC
# ECO_THREADS                  threads of every step
# ECO_RESET_PORT               raw reset port whose partition pins get the trunk
# ECO_RESET_TRUNK_CELL         trunk buffer
# ECO_RESET_TAP_CELL           tap buffer, one for each pair of partition pins
# ECO_RESET_TRUNK_OFFSET_UM    the trunk's offset from the spine's centre line, um
# ECO_RESET_TRUNK_STAGES       trunk buffers between two taps
# ECO_RESET_TRUNK_UPPER        1: the trunk's nets take the clock layers in the global route
# ECO_BOUNDARY_HOLD_MARGIN     hold margin at the views, ps
# ECO_BOUNDARY_SETUP_FLOOR     setup slack that a buffered register keeps at least, ps
# ECO_BOUNDARY_HOLD_CELL       the hold buffer
# ECO_BOUNDARY_SLEW_LIMIT_PS   pin slew limit, ps
# ECO_BOUNDARY_SLEW_MARGIN_PS  drivers of pins within this of the limit are upsized
# ECO_BOUNDARY_SPLIT_LOADS     a net of more loads within ECO_BOUNDARY_SPLIT_MARGIN_PS
#                              of the limit is split among clones of its driver,
#                              in groups of at most this many loads
# ECO_BOUNDARY_SPLIT_MARGIN_PS see ECO_BOUNDARY_SPLIT_LOADS
# ECO_CLOCK_LEAF_SPAN_UM       register leaves wider than this are split (optional)
# ECO_BOUNDARY_REPAIR          1: the first repair round as well (eco_repair.tcl,
#                              with ECO_SETUP_MARGIN, ECO_HOLD_MARGIN, ECO_CASE_PORTS)
# ECO_STOP_AFTER_PLACEMENT     1: stop after legalization, for study
# ECO_STOP_AFTER_GLOBAL_ROUTE  1: stop after the global route, for study

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_thread_count $::env(ECO_THREADS)

# --------------------------------------------------------------------------
# Constraints and parasitics
# --------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_start.spef
}

set reset_pins [get_pins [list u_chan*/$::env(ECO_RESET_PORT)]]
set partition_outputs [get_pins -filter "direction == output" u_chan*/*]

proc boundary_report {stage} {
  puts "eco_boundary: $stage"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_checks -path_delay min -format end -group_path_count 5
  foreach pin [lsort [lmap pin $::reset_pins {get_full_name $pin}]] {
    set path [lindex [find_timing_paths -through [get_pins $pin] -path_delay max] 0]
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    puts [format "eco_boundary:   %-22s raw reset arrival %6.1f ps" $pin $arrival]
  }
  set path [lindex [find_timing_paths -through $::partition_outputs -path_delay min -sort_by_slack] 0]
  puts [format "eco_boundary:   worst hold from a partition output %.1f ps at %s" \
          [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
boundary_report "before"

source [file join [file dirname [file normalize [info script]]] eco_route.tcl]
interp alias {} cell_state {} eco_route::cell_state
source [file join [file dirname [file normalize [info script]]] eco_split.tcl]

remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}
source $::env(PRE_GLOBAL_ROUTE_TCL)

# --------------------------------------------------------------------------
# Boundary hold
# --------------------------------------------------------------------------

# Chosen on the base's extraction, before any edit. The buffer stands at
# the register, on a net of its own, so that the other loads of the
# partition output keep their timing.
set hold_margin  $::env(ECO_BOUNDARY_HOLD_MARGIN)
set setup_floor  $::env(ECO_BOUNDARY_SETUP_FLOOR)
set hold_master  [[ord::get_db] findMaster $::env(ECO_BOUNDARY_HOLD_CELL)]

# A search frees the paths of the one before, so the endpoints are taken
# first and their setup slack read after
set hold_pins [lmap path [find_timing_paths -through $partition_outputs -path_delay min \
                            -slack_max $hold_margin -group_path_count 100000 -endpoint_path_count 1] {
  get_property $path endpoint
}]
set hold_ends {}
set kept_for_setup 0
foreach pin $hold_pins {
  set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max] 0] slack]
  if {$setup < $setup_floor} {
    incr kept_for_setup
    continue
  }
  lappend hold_ends [sta::sta_to_db_pin $pin]
}

set serial 0
foreach iterm $hold_ends {
  set inst [$iterm getInst]
  set net  [$iterm getNet]
  set buffer [odb::dbInst_create $block $hold_master "boundary_hold_$serial"]
  set buffered [odb::dbNet_create $block "boundary_hold_net_$serial"]
  $iterm disconnect
  $iterm connect $buffered
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr serial
}
puts "eco_boundary: $serial registers buffered for hold under $hold_margin ps,\
      $kept_for_setup left out for setup under $setup_floor ps"

# Scan feedthrough: a top input port that reaches a partition's input
# through the top's buffers (scan_in into each partition's first scan
# cell) is timed at the view's hold check on the pin, which flat timing
# reads worse (run E7v with C17: -0.4 ps at FF from scan_in[3] into the
# first scan cells of u_chan0 and u_chan4, where the views read the pins
# as met; the views' worst hold at FF was +5.9 ps). A
# partition input that such a path reaches under ECO_BOUNDARY_HOLD_MARGIN
# at the views gets a buffer of its own ahead of the pin, placed at the
# net's driver, where setup allows.
set partition_inputs [get_pins -filter "direction == input" u_chan*/*]
set feed_paths [find_timing_paths -from [all_inputs -no_clocks] -to $partition_inputs -path_delay min \
                  -slack_max $hold_margin -group_path_count 100000 -endpoint_path_count 1]
set feed_pins [lmap path $feed_paths {get_property $path endpoint}]
set feed_ends {}
set feed_kept 0
foreach pin $feed_pins {
  set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max] 0] slack]
  if {$setup ne "" && $setup < $setup_floor} {
    incr feed_kept
    continue
  }
  lappend feed_ends [sta::sta_to_db_pin $pin]
}
set feed_serial 0
foreach iterm $feed_ends {
  set net [$iterm getNet]
  set driver ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    }
  }
  set buffer [odb::dbInst_create $block $hold_master "boundary_feed_hold_$feed_serial"]
  set buffered [odb::dbNet_create $block "boundary_feed_hold_net_$feed_serial"]
  $iterm disconnect
  $iterm connect $buffered
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  if {$driver ne ""} {
    lassign [$driver getLocation] x y
  } else {
    lassign [eco_split::centre [list [eco_split::point $iterm]]] x y
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "eco_boundary:   feedthrough hold buffer at [$iterm getName]"
  incr feed_serial
}
puts "eco_boundary: $feed_serial partition inputs fed from a top input buffered for hold under\
      $hold_margin ps, $feed_kept left out for setup under $setup_floor ps"

# --------------------------------------------------------------------------
# Slew headroom
# --------------------------------------------------------------------------

# The round routes the whole top again, and a net's slew moves with its
# new wires (u_xbar/u_request/net10247: 322.9 ps on E2's extraction, 354.4
# ps after the first boundary round, against 320 ps). A buffer or inverter
# that drives a pin within ECO_BOUNDARY_SLEW_MARGIN_PS of the limit on the
# start's extraction takes the smallest size of its flavour with at least
# twice its drive.
set slew_limit  $::env(ECO_BOUNDARY_SLEW_LIMIT_PS)
set slew_margin $::env(ECO_BOUNDARY_SLEW_MARGIN_PS)

# Buffers and inverters with a whole drive number (the fractional
# x1p* and xp* sizes are not used by the flow)
proc drive_of {master_name} {
  if {[regexp {^(BUF|INV)x(\d+)f?_ASAP7_75t_(L|R|SL)$} $master_name -> kind drive flavour]} {
    return [list $kind $drive $flavour]
  }
  return ""
}

set sizes [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[set entry [drive_of $name]] ne ""} {
      lassign $entry kind drive flavour
      dict lappend sizes $kind,$flavour [list $drive $name]
    }
  }
}

# A stronger driver does not shorten the wire: a net of more than
# ECO_BOUNDARY_SPLIT_LOADS loads within ECO_BOUNDARY_SPLIT_MARGIN_PS of
# the limit has its loads split by location among clones of its driver
# instead (eco_split.tcl). E6 upsized the drivers of net16208 (77 loads)
# and net16073 (84 loads), which E7's route left at 376.9 ps. The margin
# is wider than the upsizing's, since such a net's slew is mostly its
# wire's and moves most with the new route.
set split_loads  $::env(ECO_BOUNDARY_SPLIT_LOADS)
set split_margin $::env(ECO_BOUNDARY_SPLIT_MARGIN_PS)
set split_nets {}
set upsized {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set worst 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      continue
    }
    set pin [get_pins -quiet [$iterm getName]]
    if {$pin ne "" && [set slew [get_property $pin slew_max]] ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  if {$driver eq "" || [set entry [drive_of [[$driver getMaster] getName]]] eq ""} {
    continue
  }
  lassign [eco_split::loads $net] driver points
  if {[llength $points] > $split_loads && $worst > $slew_limit - $split_margin} {
    set groups [eco_split::groups $points $split_loads]
    eco_split::split $block $net $driver $groups
    lappend split_nets [format "%s %d loads over %.1f um on %s in %d groups (%.1f ps)" [$net getName] \
                          [llength $points] [eco_split::span_um $block $points] \
                          [[$driver getMaster] getName] [llength $groups] $worst]
    continue
  }
  if {$worst <= $slew_limit - $slew_margin} {
    continue
  }
  lassign $entry kind drive flavour
  set choice ""
  foreach size [lsort -integer -index 0 [dict get $sizes $kind,$flavour]] {
    lassign $size size_drive size_name
    if {$size_drive >= 2 * $drive} {
      set choice $size_name
      break
    }
  }
  if {$choice eq ""} {
    continue
  }
  lappend upsized [format "%s %s to %s (%.1f ps)" [$net getName] [[$driver getMaster] getName] $choice $worst]
  $driver swapMaster [[ord::get_db] findMaster $choice]
}
puts "eco_boundary: [llength $split_nets] nets of more than $split_loads loads within $split_margin ps of the\
      $slew_limit ps slew limit split among clones of their driver"
foreach line $split_nets {
  puts "eco_boundary:   $line"
}
puts "eco_boundary: [llength $upsized] drivers of nets within $slew_margin ps of the $slew_limit ps slew limit upsized"
foreach line $upsized {
  puts "eco_boundary:   $line"
}

# --------------------------------------------------------------------------
# Raw reset trunk
# --------------------------------------------------------------------------

# The port's input buffer stays and drives the trunk. Every buffer of the
# old tree goes, and its loads (the partition pins and the top's own
# synchronizer) move to the tap buffers. The partition pins stand in
# pairs, one above and one below the spine at the same x, and each pair
# gets a tap on the trunk's line. ECO_RESET_TRUNK_STAGES buffers stand
# evenly between two taps. One (run E5) reached u_chan7's pin at 277.7
# ps; two (run E5c) at 316.9 ps, since each segment that passes a tap
# stays 70 um long and every stage adds its buffer.
#
# ECO_RESET_TRUNK 0 leaves the tree as it is, to read it on the same
# global route
if {![env_var_exists_and_non_empty ECO_RESET_TRUNK] || $::env(ECO_RESET_TRUNK)} {
  set port        [$block findBTerm $::env(ECO_RESET_PORT)]
  set input_cell  ""
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set input_cell [$iterm getInst]
    }
  }
  if {$input_cell eq ""} {
    utl::error FLW 960 "$::env(ECO_RESET_PORT) has no input buffer"
  }
  set trunk_net [[$input_cell findITerm Y] getNet]

  proc tree_loads {net old_cells} {
    upvar $old_cells cells
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend cells $inst
        lappend loads {*}[tree_loads [[$inst findITerm Y] getNet] cells]
      } else {
        lappend loads $iterm
      }
    }
    return $loads
  }
  set old_cells {}
  set loads [tree_loads $trunk_net old_cells]
  foreach inst $old_cells {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  foreach iterm $loads {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
  }

  proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  # Columns of partition pins, west to east, and the other loads
  set columns [dict create]
  set own_loads {}
  set ys {}
  foreach iterm $loads {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lassign [pin_centre $iterm] x y
      dict lappend columns $x $iterm
      lappend ys $y
    } else {
      lappend own_loads $iterm
    }
  }
  # The core clock's own trunk runs on the spine's centre line, with its
  # buffers at the same columns and midpoints (clk_trunk_buf_08 at 251.7,
  # 228.4 um). The first boundary round put the reset buffers beside them,
  # and the clock's routes to u_chan2 and u_chan6 came out 12 ps slower, so
  # the reset trunk stands ECO_RESET_TRUNK_OFFSET_UM off that line.
  set spine_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 +
                     round($::env(ECO_RESET_TRUNK_OFFSET_UM) * $dbu)}]
  set column_xs [lsort -integer [dict keys $columns]]

  proc new_buffer {block master name input x y} {
    set inst [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block "${name}_net"]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $output
  }

  set trunk_master [[ord::get_db] findMaster $::env(ECO_RESET_TRUNK_CELL)]
  set trunk_stages $::env(ECO_RESET_TRUNK_STAGES)
  set tap_master   [[ord::get_db] findMaster $::env(ECO_RESET_TAP_CELL)]
  set net $trunk_net
  set taps {}
  set trunk_nets [list $trunk_net]
  for {set index 0} {$index < [llength $column_xs]} {incr index} {
    set x [lindex $column_xs $index]
    set tap [new_buffer $block $tap_master "reset_tap_$index" $net $x $spine_y]
    lappend trunk_nets $tap
    foreach iterm [dict get $columns $x] {
      $iterm connect $tap
    }
    lappend taps [list $x $tap]
    if {$index + 1 < [llength $column_xs]} {
      set next [lindex $column_xs [expr {$index + 1}]]
      for {set stage 1} {$stage <= $trunk_stages} {incr stage} {
        set trunk_x [expr {$x + ($next - $x) * $stage / ($trunk_stages + 1)}]
        set net [new_buffer $block $trunk_master "reset_trunk_${index}_$stage" $net $trunk_x $spine_y]
        lappend trunk_nets $net
      }
    }
  }

  # The top's own synchronizer takes the tap nearest to it
  set own_x [expr {[tcl::mathop::+ 0 {*}[lmap iterm $own_loads {lindex [pin_centre $iterm] 0}]] / max(1, [llength $own_loads])}]
  set own_tap ""
  foreach entry $taps {
    lassign $entry x tap
    if {$own_tap eq "" || abs($x - $own_x) < abs($own_tap_x - $own_x)} {
      set own_tap   $tap
      set own_tap_x $x
    }
  }
  foreach iterm $own_loads {
    $iterm connect $own_tap
  }

  # The trunk's 70 um segments took 19 to 40 ps of wire delay each as
  # signal nets (runs E5 and E5c), the resistance of the lower layers, and
  # the wires were most of the raw reset's bound. The global router has no
  # layer range for a single net but gives the clock network M5 to M7
  # (top_grt_layers.tcl), so a clock on the input buffer's output stands
  # for the global route only.
  if {[env_var_exists_and_non_empty ECO_RESET_TRUNK_UPPER] && $::env(ECO_RESET_TRUNK_UPPER)} {
    set trunk_source $input_cell
  } else {
    set trunk_nets {}
  }

  puts "eco_boundary: [llength $old_cells] reset tree buffers replaced by [llength $column_xs] taps\
        and [expr {([llength $column_xs] - 1) * $trunk_stages}] trunk buffers at y [format %.1f [expr {double($spine_y) / $dbu}]] um,\
        [llength $own_loads] own loads on the tap at x [format %.1f [expr {double($own_tap_x) / $dbu}]] um"
}

# --------------------------------------------------------------------------
# Clock leaves
# --------------------------------------------------------------------------

# A leaf of the tree whose registers spread over more than
# ECO_CLOCK_LEAF_SPAN_UM (half perimeter) is split in two halves, each on
# a buffer of the leaf's cell at its centre (eco_split::clock_leaves).
# T16's leaf clknet_3_2_0 of u_xbar/u_response/g_input[2].u_buffer's gate
# _401_ holds nine registers over 54 x 30 um on one BUFx8; its farthest
# register read 72.7 ps of clock slew at TT on E7v, against 60 ps. The
# next three leaves of T16, of the same buffer's gates, span 74.6 to 77.1
# um, and every other register leaf 61.4 um or less.
if {[env_var_exists_and_non_empty ECO_CLOCK_LEAF_SPAN_UM]} {
  set leaves [eco_split::clock_leaves $block $::env(ECO_CLOCK_LEAF_SPAN_UM)]
  puts "eco_boundary: [llength $leaves] clock leaves over $::env(ECO_CLOCK_LEAF_SPAN_UM) um split"
  foreach leaf $leaves {
    puts "eco_boundary:   $leaf"
  }
}

# --------------------------------------------------------------------------
# First repair round (ECO_BOUNDARY_REPAIR)
# --------------------------------------------------------------------------

# With ECO_BOUNDARY_REPAIR 1 the round is also the level's first repair
# round (eco_repair.tcl, as in eco.tcl), on the start's extraction, after
# the edits above, so that the whole top is routed again once for both.
# The second repair round (eco.tcl) then reads this round's extraction and
# keeps the trunk on the clock layers (ECO_RESET_TRUNK_UPPER there).
if {[env_var_exists_and_non_empty ECO_BOUNDARY_REPAIR] && $::env(ECO_BOUNDARY_REPAIR)} {
  source [file join [file dirname [file normalize [info script]]] eco_repair.tcl]
  boundary_report "edited, before repair (start's extraction, new nets without wires)"
  eco_repair
  boundary_report "repaired (start's extraction, new nets without wires)"
}

# --------------------------------------------------------------------------
# Legalization with the unchanged cells locked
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
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lassign [$inst getLocation] x y
    if {[string match reset_* [$inst getName]]} {
      puts [format "eco_boundary:   %-16s %-24s at %7.1f %7.1f" [$inst getName] \
              [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
}

# The edits judged on placement parasitics, which the same reading of the
# unedited top calibrates. The global route's estimate is no judge here:
# nets whose wires the selection below destroys read almost no wire.
estimate_parasitics -placement
boundary_report "legalized (placement parasitics)"
if {[env_var_exists_and_non_empty ECO_STOP_AFTER_PLACEMENT] && $::env(ECO_STOP_AFTER_PLACEMENT)} {
  puts "eco_boundary: stopped after legalization (ECO_STOP_AFTER_PLACEMENT)"
  exit 1
}

# --------------------------------------------------------------------------
# Routing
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
set nets [eco_route::select $block $before $nets]
puts "eco_boundary: $added cells added, $changed moved, $removed removed"

# Trunk on the clock layers (eco_route::global_route_round)
set grt_args [expr {[env_var_exists_and_non_empty GLOBAL_ROUTE_ARGS] ? $::env(GLOBAL_ROUTE_ARGS) :
                    "-congestion_iterations 30 -congestion_report_iter_step 5 -verbose"}]
if {[info exists trunk_source]} {
  # The trunk's nets are found again from the port after the repair and
  # legalization, as the second round finds them, so that a net that the
  # repair split or replaced is neither missed nor read after its end
  lassign [eco_route::reset_trunk $block $::env(ECO_RESET_PORT)] trunk_source trunk_nets
  puts "eco_boundary: reset trunk of $::env(ECO_RESET_PORT), [llength $trunk_nets] nets from [$trunk_source getName]"
  eco_route::global_route_round $block $grt_args $::env(REPORTS_DIR)/6_eco_congestion.rpt \
    $trunk_source $trunk_nets eco_boundary
} else {
  eco_route::global_route_round $block $grt_args $::env(REPORTS_DIR)/6_eco_congestion.rpt "" {} eco_boundary
}
if {[env_var_exists_and_non_empty ECO_STOP_AFTER_GLOBAL_ROUTE] && $::env(ECO_STOP_AFTER_GLOBAL_ROUTE)} {
  estimate_parasitics -global_routing
  boundary_report "global route (global-route parasitics)"
  puts "eco_boundary: stopped after global routing (ECO_STOP_AFTER_GLOBAL_ROUTE)"
  exit 1
}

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

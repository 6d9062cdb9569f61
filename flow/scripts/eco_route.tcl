# ==========================================================================
# eco_route.tcl -- incremental routing of an ECO round on a routed level
# ==========================================================================

# Sourced by eco.tcl (repair round) and eco_revision.tcl (the revision).
# Both call, after detailed placement of the new and changed cells:
#
#   eco_route::select $block $before $nets
#       adds to the dict nets (name -> dbNet) the nets that lost a cell
#       and the unchanged nets whose M1 to M3 guides pass a changed cell,
#       and destroys the wires of every selected net
#   eco_route::route $block $nets $drc $maze $antennas
#       routes again every net (ECO_ROUTE_SCOPE all, the default) or the
#       selected nets between the kept wires of the others (changed),
#       repairs antennas and reports them
#   eco_route::reset_trunk $block $port
#       the nets of the raw reset trunk that eco_boundary.tcl builds from
#       the port's input buffer (cells reset_tap_*, reset_trunk_*)
#   eco_route::global_route_round $block $grt_args $report $source $trunk_nets $tag
#       the global route of the round; with a source cell, the trunk's
#       nets take the clock layers; congestion left at the end takes up
#       the unchanged signal nets around it (global_route_retry)
#
# before is a dict of cell name -> {master location orientation} taken
# ahead of the edits (eco_route::cell_state).

namespace eval eco_route {
  variable kept_guides [dict create]
  variable selected [dict create]
}

proc eco_route::cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# --------------------------------------------------------------------------
# Nets to route again
# --------------------------------------------------------------------------

proc eco_route::touches {bins bin area} {
  lassign $area x0 y0 x1 y1
  for {set x [expr {$x0 / $bin}]} {$x <= $x1 / $bin} {incr x} {
    for {set y [expr {$y0 / $bin}]} {$y <= $y1 / $bin} {incr y} {
      if {![dict exists $bins $x,$y]} {
        continue
      }
      foreach cell [dict get $bins $x,$y] {
        lassign $cell cx0 cy0 cx1 cy1
        if {$x0 <= $cx1 && $cx0 <= $x1 && $y0 <= $cy1 && $cy0 <= $y1} {
          return 1
        }
      }
    }
  }
  return 0
}

proc eco_route::select {block before nets} {
  variable selected
  # A net that lost a cell (a removed buffer's input, say) has its wires
  # still, but no driver or sink at one end: it is found by its pins.
  set orphans 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $nets [$net getName]]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      dict set nets [$net getName] $net
      incr orphans
    }
  }

  # Wires of other nets may run over the pins of a new or moved cell.
  # Every net whose guide on M1 to M3 touches such a cell is routed again
  # as well (run C11: 939 markers were left after two router passes when
  # only the cells' own nets were).
  set bin [expr {10 * [$block getDbUnitsPerMicron]}]
  set bins [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} {
      continue
    }
    set box [$inst getBBox]
    set cell [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
      for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
        dict lappend bins $x,$y $cell
      }
    }
  }
  set crossing 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $nets [$net getName]] || [$net getWire] eq "NULL"} {
      continue
    }
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getName] ni {M1 M2 M3}} {
        continue
      }
      set box [$guide getBox]
      if {[touches $bins $bin [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
        dict set nets [$net getName] $net
        incr crossing
        break
      }
    }
  }

  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco_route: [dict size $nets] nets to route again ($orphans lost a cell,\
        $crossing pass a changed cell)"
  set selected $nets
  return $nets
}

# --------------------------------------------------------------------------
# Detailed routing of the selected nets
# --------------------------------------------------------------------------

# The router can stop with DRT-1231 on a pin of an unchanged net next to a
# changed cell, whose kept wire now blocks every access point (run C11:
# u_roq/wl[5][1]$_DFFE_PP_/SI after two passes). The net of that pin is
# returned, or an empty string when the message names no such pin.
proc eco_route::blocked_pin_net {block message} {
  if {![regexp {Pin (\S+) does not have access point} $message -> pin]} {
    return ""
  }
  set cut [string last / $pin]
  set inst_name [string range $pin 0 [expr {$cut - 1}]]
  set term_name [string range $pin [expr {$cut + 1}] end]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {"\\" ""} $inst_name]]
  }
  if {$inst eq "NULL"} {
    return ""
  }
  set iterm [$inst findITerm $term_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  return [$iterm getNet]
}

# One detailed route; a net blocked at a pin loses its wires, gets its
# guides back and the route runs again, up to retries times. Any other
# error stops the stage. Returns the number of nets so added.
proc eco_route::detailed {block route_args retries} {
  variable kept_guides
  variable selected
  for {set round 0} {1} {incr round} {
    if {![catch {detailed_route {*}$route_args} message]} {
      return $round
    }
    set net [blocked_pin_net $block $message]
    if {$net eq "" || $round >= $retries || ![dict exists $kept_guides [$net getName]]} {
      error "eco_route: detailed routing failed: $message"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    foreach guide [dict get $kept_guides [$net getName]] {
      lassign $guide layer via_layer x0 y0 x1 y1 congested
      odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested
    }
    dict unset kept_guides [$net getName]
    dict set selected [$net getName] $net
    puts "eco_route: [$net getName] blocked at a pin ($message), routed again with its guides"
  }
}

proc eco_route::route {block nets drc_report maze_log antenna_report} {
  variable kept_guides
  variable selected
  # Nets that the global route round took up again (global_route_retry)
  set nets [dict merge $nets $selected]
  set scope [expr {[env_var_exists_and_non_empty ECO_ROUTE_SCOPE] ? $::env(ECO_ROUTE_SCOPE) : "all"}]
  if {$scope ni {all changed}} {
    utl::error FLW 947 "ECO_ROUTE_SCOPE is $scope, not all or changed"
  }

  # With nothing selected the router has no guide to read (DRT-0626), and
  # every wire stands as it is
  if {[dict size $nets] == 0} {
    check_antennas -report_file $antenna_report
    return
  }

  # Scope all: every net loses its wires and is routed again on its
  # guides, with the arguments of the flow's own route step. On run C12,
  # routing the changed nets alone between kept wires left 2,327 markers
  # in the router's first pass and then stopped on a pin without access
  # point (DRT-1231), so that scope is kept for study only.
  set kept 0
  set kept_guides [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $nets [$net getName]]} {
      continue
    }
    if {$scope eq "all"} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      continue
    }
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] \
                        [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
    }
    dict set kept_guides [$net getName] $guides
    $net clearGuides
    incr kept
  }
  puts "eco_route: scope $scope, $kept nets keep their wires"

  set route_args [list -output_drc $drc_report -output_maze $maze_log -verbose 1]
  foreach {variable flag} {
    dbProcessNode               -db_process_node
    OR_SEED                     -or_seed
    OR_K                        -or_k
    VIA_IN_PIN_MIN_LAYER        -via_in_pin_bottom_layer
    VIA_IN_PIN_MAX_LAYER        -via_in_pin_top_layer
    DISABLE_VIA_GEN             -disable_via_gen
    REPAIR_PDN_VIA_LAYER        -repair_pdn_vias
    DETAILED_ROUTE_END_ITERATION -droute_end_iter
  } {
    if {[env_var_exists_and_non_empty $variable]} {
      lappend route_args $flag $::env($variable)
    }
  }
  set retries [expr {[env_var_exists_and_non_empty ECO_ACCESS_RETRIES] ? $::env(ECO_ACCESS_RETRIES) : 5}]

  set blocked [detailed $block $route_args $retries]
  if {[repair_antennas]} {
    incr blocked [detailed $block $route_args $retries]
  }
  puts "eco_route: $blocked nets routed again after a blocked pin"
  check_antennas -report_file $antenna_report
}

# --------------------------------------------------------------------------
# Raw reset trunk on the clock layers
# --------------------------------------------------------------------------

# The trunk of the port's raw reset, as eco_boundary.tcl builds it: the
# input buffer's output net and the output nets of the tap and trunk
# buffers behind it. Returns {input buffer} {nets}; a port without input
# buffer or without trunk cells is an error, since the round was asked to
# keep a trunk that is not there.
proc eco_route::reset_trunk {block port_name} {
  set port [$block findBTerm $port_name]
  if {$port eq "NULL"} {
    utl::error FLW 961 "reset trunk: no port $port_name"
  }
  set input_cell ""
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set input_cell [$iterm getInst]
    }
  }
  if {$input_cell eq ""} {
    utl::error FLW 962 "reset trunk: $port_name has no input buffer"
  }
  set nets [list [[$input_cell findITerm Y] getNet]]
  set cells 0
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match reset_t* [$inst getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
        incr cells
      }
    }
  }
  if {$cells == 0} {
    utl::error FLW 963 "reset trunk: no tap or trunk buffer behind $port_name"
  }
  return [list $input_cell $nets]
}

# The round's global route. The router gives the clock network M5 to M7
# and has no layer range for a single net, so with a source cell (the
# trunk's input buffer) a clock on its output stands for this step only.
# The clock must stop at the trunk's loads, or it goes on through the
# top's reset synchronizer into the reset tree and the gates behind it
# (683 nets on T14); the clock network ignores set_sense there, so the
# loads' arcs are disabled for the step. The router marks the clock
# network's nets CLOCK in the database: the trunk's nets are signal nets
# again afterwards, and other nets newly marked are counted.
# The round's global route routes the selected nets between the wires
# that the other nets keep until the detailed route. Where those wires
# leave too few tracks, it can end with a few overflowed gcells and stop
# with GRT-0116 (run T19's first round: 7 overflows, the last at
# (174.4, 204.1) um in the crossbar's response logic, where 3 nets met 2
# vertical tracks). The unchanged signal nets whose guides pass a region
# of the congestion reports, widened by ECO_GRT_WIDEN_UM (5 um, doubled on
# each retry), then lose their wires and join the selected nets, and the
# global route runs again, up to ECO_GRT_RETRIES times (3). Clock nets
# keep their wires, so that the tree stays as built. Any other error, a
# report without a region or a retry that takes up no net stops the
# round, as does congestion left after the last retry.
proc eco_route::overflow_regions {report} {
  set regions {}
  foreach file [concat [list $report] [glob -nocomplain "[file rootname $report]-*[file extension $report]"]] {
    if {![file readable $file]} {
      continue
    }
    set handle [open $file]
    foreach line [split [read $handle] "\n"] {
      if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
        lappend regions [list $x0 $y0 $x1 $y1]
      }
    }
    close $handle
  }
  return [lsort -unique $regions]
}

proc eco_route::take_up_nets {block regions margin_um} {
  variable selected
  set dbu [$block getDbUnitsPerMicron]
  set boxes [lmap region $regions {
    lassign $region x0 y0 x1 y1
    list [expr {round(($x0 - $margin_um) * $dbu)}] [expr {round(($y0 - $margin_um) * $dbu)}] \
         [expr {round(($x1 + $margin_um) * $dbu)}] [expr {round(($y1 + $margin_um) * $dbu)}]
  }]
  set taken 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL" ||
        [dict exists $selected [$net getName]]} {
      continue
    }
    set hit 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      foreach area $boxes {
        lassign $area x0 y0 x1 y1
        if {[$box xMin] <= $x1 && $x0 <= [$box xMax] && [$box yMin] <= $y1 && $y0 <= [$box yMax]} {
          set hit 1
          break
        }
      }
      if {$hit} {
        break
      }
    }
    if {$hit} {
      odb::dbWire_destroy [$net getWire]
      dict set selected [$net getName] $net
      incr taken
    }
  }
  return $taken
}

proc eco_route::global_route_retry {block grt_args report tag} {
  set retries [expr {[env_var_exists_and_non_empty ECO_GRT_RETRIES] ? $::env(ECO_GRT_RETRIES) : 3}]
  set widen   [expr {[env_var_exists_and_non_empty ECO_GRT_WIDEN_UM] ? $::env(ECO_GRT_WIDEN_UM) : 5.0}]
  for {set attempt 0} {1} {incr attempt} {
    if {![catch {::global_route -congestion_report_file $report {*}$grt_args} message]} {
      return $attempt
    }
    if {![string match *GRT-0116* $message] || $attempt >= $retries} {
      error "$tag: global route failed after $attempt retries: $message"
    }
    set regions [overflow_regions $report]
    if {![llength $regions]} {
      error "$tag: global route left congestion, and its reports give no region: $message"
    }
    set margin [expr {$widen * (1 << $attempt)}]
    set taken [take_up_nets $block $regions $margin]
    puts "$tag: global route left congestion in [llength $regions] report regions; $taken unchanged signal\
          nets within $margin um of them lose their wires and are routed globally again"
    if {!$taken} {
      error "$tag: global route left congestion, and no unchanged net passes its regions: $message"
    }
  }
}

proc eco_route::global_route_round {block grt_args report source trunk_nets tag} {
  if {$source eq ""} {
    global_route_retry $block $grt_args $report $tag
    return
  }
  set clock_nets [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      dict set clock_nets [$net getName] 1
    }
  }
  create_clock -name reset_trunk_layers -period 10000 [get_pins [$source getName]/Y]
  set trunk_loads {}
  foreach trunk $trunk_nets {
    foreach iterm [$trunk getITerms] {
      if {[$iterm isInputSignal] && ![string match reset_t* [[$iterm getInst] getName]]} {
        lappend trunk_loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  set_disable_timing $trunk_loads

  global_route_retry $block $grt_args $report $tag

  delete_clock [get_clocks reset_trunk_layers]
  unset_disable_timing $trunk_loads
  foreach trunk $trunk_nets {
    $trunk setSigType SIGNAL
    dict set clock_nets [$trunk getName] 1
  }
  set others {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![dict exists $clock_nets [$net getName]]} {
      lappend others [$net getName]
    }
  }
  if {[llength $others] > 0} {
    puts "$tag: nets newly marked CLOCK beside the trunk: [lrange $others 0 9]"
  }
  set dbu [$block getDbUnitsPerMicron]
  set lengths [dict create]
  foreach trunk $trunk_nets {
    foreach guide [$trunk getGuides] {
      set box [$guide getBox]
      dict incr lengths [[$guide getLayer] getName] [expr {max([$box dx], [$box dy])}]
    }
  }
  set summary {}
  foreach layer [lsort [dict keys $lengths]] {
    lappend summary "$layer [format %.1f [expr {double([dict get $lengths $layer]) / $dbu}]]"
  }
  puts "$tag: reset trunk guides (um) [join $summary {, }]; [llength $others] other nets newly marked CLOCK"
}

# ==========================================================================
# eco_revision.tcl -- descriptor pins to the west end, tighter budgets
# ==========================================================================

# Runs in the flow's environment (FLOW_VARIANT eco_revision) on a copy of
# the routed base top, 6_eco_start.odb, and writes 6_1_fill.odb and its
# SDC, from which the flow's final report and GDS steps run.

source $::env(SCRIPTS_DIR)/load.tcl

set start_odb $::env(RESULTS_DIR)/6_eco_start.odb
if {![file isfile $start_odb]} {
  utl::error FLW 940 "$start_odb is missing; the revision starts from the routed base top"
}

# --------------------------------------------------------------------------
# Design and the revision's constraints
# --------------------------------------------------------------------------

# The base SDC is not loaded first. The revision's SDC sets the same port
# delays with reference pins, and OpenSTA must not replace those.
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db {*}[hier_options] $start_odb
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_thread_count $::env(ECO_THREADS)

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# The base's own extraction, read for each corner. An extraction in this
# session would drop the router's patch wires from the database.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_start.spef
}

# --------------------------------------------------------------------------
# Port groups and their slack
# --------------------------------------------------------------------------

set desc_pins [list desc_valid desc_ready]
for {set bit 0} {$bit < 64} {incr bit} {
  lappend desc_pins "desc_data\[$bit\]"
}
set desc_inputs     [get_ports {desc_valid desc_data[*]}]
set desc_outputs    [get_ports desc_ready]
set command_inputs  [get_ports {ch*_cmd_ready}]
set command_outputs [get_ports {ch*_cmd_valid ch*_cmd_data[*]}]

proc worst_slack_of {side args} {
  set ends [find_timing_paths {*}$args -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return ""
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

proc port_slacks {} {
  set slacks [dict create]
  foreach {name direction ports} [list \
      descriptor_in  -from $::desc_inputs \
      descriptor_out -to   $::desc_outputs \
      command_in     -from $::command_inputs \
      command_out    -to   $::command_outputs] {
    dict set slacks $name [list [worst_slack_of max $direction $ports] [worst_slack_of min $direction $ports]]
  }
  return $slacks
}

proc eco_report {stage} {
  puts "eco: $stage"
  dict for {name slack} [port_slacks] {
    puts [format "eco:   %-15s setup %8s ps  hold %8s ps" $name \
            {*}[lmap value $slack {expr {$value eq "" ? "-" : [format %.1f $value]}}]]
  }
  report_checks -path_delay max -from $::desc_inputs -group_path_count 5 -endpoint_path_count 1 \
    -format end -digits 1
  report_checks -path_delay max -from $::desc_inputs -fields {slew cap} -digits 1
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
eco_report "base layout with the revision's budgets"

# --------------------------------------------------------------------------
# Cells as they stand, without the fillers
# --------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] eco_route.tcl]
interp alias {} cell_state {} eco_route::cell_state

# Sign-off counts the start's standard cells that have signal pins, which
# leaves out taps and the partitions
proc counted {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 0
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 1
    }
  }
  return 0
}

remove_fillers
set before [dict create]
set start_cells 0
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
  incr start_cells [counted $inst]
}

source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# --------------------------------------------------------------------------
# Descriptor pins into the west window
# --------------------------------------------------------------------------

# The floorplan sets core_clk on the spine centre line at the west edge,
# core_rst_n one slot above it, and keeps the 66 slots below the centre
# line free. The descriptor pins fill them in the order that they had
# at the east end, desc_valid southmost.
proc pin_box {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] != 1} {
    utl::error FLW 941 "pin $name is missing or has more than one shape"
  }
  return [[lindex [$bterm getBPins] 0] getBBox]
}

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set die [$block getDieArea]
set clock_box [pin_box core_clk]
set reset_box [pin_box core_rst_n]
set centre_y   [lindex [box_centre $clock_box] 1]
set slot_pitch [expr {[lindex [box_centre $reset_box] 1] - $centre_y}]
if {[$clock_box xMin] != [$die xMin] || [$reset_box xMin] != [$die xMin] || $slot_pitch <= 0} {
  utl::error FLW 942 "core_clk and core_rst_n are not the first two slots of the west edge"
}

set window_top    [expr {$centre_y - $slot_pitch / 2}]
set window_bottom [expr {$centre_y - ([llength $desc_pins] + 0.5) * $slot_pitch}]
foreach bterm [$block getBTerms] {
  if {[$bterm getName] in $desc_pins} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set y [lindex [box_centre $box] 1]
    if {[$box xMin] == [$die xMin] && $y > $window_bottom && $y < $window_top} {
      utl::error FLW 943 "[$bterm getName] stands in the west window kept for the descriptor pins"
    }
  }
}

# Pin shape and layer as at the east end
set shape [lindex [[lindex [[$block findBTerm desc_valid] getBPins] 0] getBoxes] 0]
set pin_layer  [[$shape getTechLayer] getName]
set pin_width  [expr {double([$shape xMax] - [$shape xMin]) / $dbu}]
set pin_height [expr {double([$shape yMax] - [$shape yMin]) / $dbu}]

set pin_shift [dict create]
set slot [expr {-[llength $desc_pins]}]
foreach name $desc_pins {
  set old_y [lindex [box_centre [pin_box $name]] 1]
  set new_y [expr {$centre_y + $slot * $slot_pitch}]
  dict set pin_shift $name [expr {$new_y - $old_y}]
  place_pin -pin_name $name -layer $pin_layer \
    -location [list [expr {[$die xMin] / double($dbu) + $pin_width / 2}] [expr {$new_y / double($dbu)}]] \
    -pin_size [list $pin_width $pin_height] -force_to_die_boundary
  incr slot
}
puts "eco: [llength $desc_pins] descriptor pins moved to the west window on $pin_layer"

# --------------------------------------------------------------------------
# Port cones
# --------------------------------------------------------------------------

# A cone ends at the partitions and at every cell on a clock net:
# registers, clock gates and the tree itself
proc is_boundary {inst} {
  if {[[$inst getMaster] isBlock]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc signal_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    return ""
  }
  return $net
}

# The logic between a port and the first registers: forward from an
# input, backward from an output. Backward, a cell joins only if the cone
# takes its whole output, so that drivers that also serve other logic,
# such as the reset tree, stay out.
proc port_cone {bterm} {
  set cone [dict create]
  set nets [list [$bterm getNet]]
  set output [expr {[$bterm getIoType] eq "OUTPUT"}]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$output != [$iterm isOutputSignal] || [dict exists $cone [$inst getName]] || [is_boundary $inst]} {
        continue
      }
      if {$output} {
        set exclusive 1
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && ![dict exists $cone [[$load getInst] getName]] &&
              $net ne [$bterm getNet]} {
            set exclusive 0
          }
        }
        if {!$exclusive} {
          continue
        }
      }
      dict set cone [$inst getName] $inst
      foreach other [$inst getITerms] {
        if {$output == [$other isInputSignal] && [set next [signal_net $other]] ne ""} {
          lappend nets $next
        }
      }
    }
  }
  return $cone
}

# --------------------------------------------------------------------------
# Descriptor cones mirrored about the ingress
# --------------------------------------------------------------------------

# The ingress register is held to a region on the die's centre line, so
# that either end of the spine reaches it in one cycle. The cells that the
# east pins drew east of it are mirrored about its centre line, so that
# the west pins see the same buffering, and shifted with the pin where
# they stand near it. The cells are moved, not added.
set region [$block findRegion desc_ingress]
if {$region eq "NULL"} {
  utl::error FLW 944 "the descriptor ingress region desc_ingress is missing"
}
set region_west [tcl::mathfunc::min {*}[lmap box [$region getBoundaries] {$box xMin}]]
set region_east [tcl::mathfunc::max {*}[lmap box [$region getBoundaries] {$box xMax}]]
set mirror_twice [expr {$region_west + $region_east}]
set east_span [expr {double([$die xMax] - $region_east)}]

set mirrored 0
foreach name $desc_pins {
  set cone [port_cone [$block findBTerm $name]]
  dict for {cell inst} $cone {
    set box [$inst getBBox]
    if {[$box xMin] < $region_east} {
      continue
    }
    set nearness [expr {min(1.0, ([$box xMin] - $region_east) / $east_span)}]
    set x [expr {$mirror_twice - [$box xMax]}]
    set y [expr {round([$box yMin] + $nearness * [dict get $pin_shift $name])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr mirrored
  }
}
puts "eco: $mirrored cells of the descriptor cones mirrored to the west of the ingress"

# --------------------------------------------------------------------------
# A fast path from desc_valid to the descriptor clock gate's enable
# --------------------------------------------------------------------------

# The gate's enable is busy || !core_reset_n, and busy = desc_valid || ...
# (rrs_top.sv, rrs_desc_dist.sv), so the enable is 1 whenever desc_valid
# is. Synthesis reaches it from desc_valid through five cells, and its
# check is taken at the gate's own clock pin, early in the tree: at 688 ps
# the path missed by 23.4 ps in revision R1's sign-off. The enable becomes
# desc_valid | E0, where E0 is the old enable logic with desc_valid's
# entry tied to its value at desc_valid = 0; the two are equal whenever
# the enable is 1 at desc_valid = 1, which sign-off's equivalence check
# proves. Only the cells that serve the enable alone are tied; desc_valid
# may reach them through buffers and inverters that serve other logic.
proc logic_cone {start forward} {
  set cone [dict create]
  set nets [list $start]
  set seen [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$forward != [$iterm isInputSignal] || [is_boundary $inst]} {
        continue
      }
      dict set cone [$inst getName] $inst
      foreach other [$inst getITerms] {
        if {$forward == [$other isOutputSignal] && [set next [signal_net $other]] ne ""} {
          lappend nets $next
        }
      }
    }
  }
  return $cone
}

proc fast_enable_path {block gate_name port_name} {
  set gate [$block findInst $gate_name]
  if {$gate eq "NULL" || [set ena [$gate findITerm ENA]] eq "NULL" || [$ena getNet] eq "NULL"} {
    utl::error FLW 950 "no enable net at $gate_name"
  }
  set ena_net  [$ena getNet]
  set port_net [[$block findBTerm $port_name] getNet]

  # Cells on the paths from the port to the enable
  set forward  [logic_cone $port_net 1]
  set backward [logic_cone $ena_net 0]
  set path [dict create]
  dict for {name inst} $forward {
    if {[dict exists $backward $name]} {
      dict set path $name $inst
    }
  }
  if {![dict size $path]} {
    utl::error FLW 951 "$port_name does not reach $gate_name/ENA through logic"
  }

  # A path cell serves the enable alone if every load of its output is the
  # gate's enable or a cell that serves the enable alone, and no port
  # takes it. The set is the largest one that holds this, found by taking
  # out every cell with another load until none is left to take: a cell
  # whose loads are all path cells can still feed other logic through a
  # path cell that has other loads (T18: desc_valid's input buffer and
  # the buffer after it reach the ingress valid through an AND2 that also
  # feeds the enable), and tying its entry would cut desc_valid off from
  # that logic.
  proc serves_alone {inst alone ena} {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {[llength [[$iterm getNet] getBTerms]]} {
        return 0
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal] && $load ne $ena && ![dict exists $alone [[$load getInst] getName]]} {
          return 0
        }
      }
    }
    return 1
  }
  set alone $path
  for {set taken 1} {$taken} {} {
    set taken 0
    dict for {name inst} $alone {
      if {![serves_alone $inst $alone $ena]} {
        dict unset alone $name
        set taken 1
      }
    }
  }

  # The parity of desc_valid on a net reached through buffers and
  # inverters only; any other shared cell stops the step
  proc port_parity {net port_net} {
    set parity 0
    for {set depth 0} {$net ne $port_net} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq "" || $depth > 20} {
        return ""
      }
      set master [[[$driver getInst] getMaster] getName]
      if {[string match INV* $master]} {
        set parity [expr {1 - $parity}]
      } elseif {![string match BUF* $master]} {
        return ""
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    return $parity
  }

  # Entries into the enable's own cells, and the value each gets
  set entries {}
  # An entry is an input of a cell that serves the enable alone, taken
  # from the port or from a path cell that does not
  dict for {name inst} $alone {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [set net [signal_net $iterm]] eq ""} {
        continue
      }
      set from_port [expr {$net eq $port_net}]
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [dict exists $path [[$driver getInst] getName]] &&
            ![dict exists $alone [[$driver getInst] getName]]} {
          set from_port 1
        }
      }
      if {!$from_port} {
        continue
      }
      set parity [port_parity $net $port_net]
      if {$parity eq ""} {
        puts "eco: fast enable path left out: [$inst getName]/[[$iterm getMTerm] getName] takes\
              $port_name through logic that other paths share"
        return 0
      }
      lappend entries [list $iterm $parity]
    }
  }
  if {![llength $entries]} {
    puts "eco: fast enable path left out: no entry of $port_name into the enable's own cells"
    return 0
  }

  # The fast input: the port's net after its input buffer, if it has one
  # that keeps the port (a buffer that serves the enable alone has its
  # input tied below)
  set fast_net $port_net
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] &&
        [dict exists $path [$inst getName]] && ![dict exists $alone [$inst getName]]} {
      set fast_net [[$inst findITerm Y] getNet]
    }
  }

  set lib_db [ord::get_db]
  foreach entry $entries {
    lassign $entry iterm parity
    set master [$lib_db findMaster [expr {$parity ? "TIEHIx1_ASAP7_75t_SL" : "TIELOx1_ASAP7_75t_SL"}]]
    set inst [$iterm getInst]
    set name "[$inst getName]_[[$iterm getMTerm] getName]_desc_tie"
    set tie [odb::dbInst_create $block $master $name]
    set tie_net [odb::dbNet_create $block "${name}_net"]
    [$tie findITerm [expr {$parity ? "H" : "L"}]] connect $tie_net
    $iterm disconnect
    $iterm connect $tie_net
    $tie setLocation {*}[$inst getLocation]
    $tie setPlacementStatus PLACED
    puts "eco: [$inst getName]/[[$iterm getMTerm] getName] tied to [expr {$parity ? 1 : 0}] (desc_valid = 0)"
  }

  set driver ""
  foreach iterm [$ena_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set slow_net [odb::dbNet_create $block "desc_enable_slow"]
  $driver disconnect
  $driver connect $slow_net
  set or_cell [odb::dbInst_create $block [$lib_db findMaster OR2x2_ASAP7_75t_SL] desc_enable_fast]
  [$or_cell findITerm A] connect $fast_net
  [$or_cell findITerm B] connect $slow_net
  [$or_cell findITerm Y] connect $ena_net
  $or_cell setLocation {*}[$gate getLocation]
  $or_cell setPlacementStatus PLACED
  puts "eco: $gate_name/ENA = [$fast_net getName] | the old enable ([dict size $path] cells on the paths, [llength $entries] entries tied)"
  return 1
}

# The same path within the frozen logic: an inverter pair on it is taken
# out, and the cells that serve the enable alone are moved next to the
# gate, so that the enable's last net is short and the long wire from the
# west window is the port's, which the repair buffers. The logic keeps
# its gates.
proc enable_path_moves {block gate_name port_name} {
  set gate [$block findInst $gate_name]
  set ena  [$gate findITerm ENA]
  set ena_net  [$ena getNet]
  set port_net [[$block findBTerm $port_name] getNet]
  set forward  [logic_cone $port_net 1]
  set backward [logic_cone $ena_net 0]
  set path [dict create]
  dict for {name inst} $forward {
    if {[dict exists $backward $name]} {
      dict set path $name $inst
    }
  }

  # Only loads of the output, and whether one is outside the path
  proc output_loads {inst} {
    set loads {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        if {[llength [[$iterm getNet] getBTerms]]} {
          return ""
        }
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isInputSignal]} {
            lappend loads $load
          }
        }
      }
    }
    return $loads
  }

  set pairs 0
  set removed [dict create]
  dict for {name inst} $path {
    if {[dict exists $removed $name] || ![string match INV* [[$inst getMaster] getName]]} {
      continue
    }
    set loads [output_loads $inst]
    if {[llength $loads] != 1} {
      continue
    }
    set second [[lindex $loads 0] getInst]
    if {![string match INV* [[$second getMaster] getName]] || ![dict exists $path [$second getName]]} {
      continue
    }
    set input_net [[$inst findITerm A] getNet]
    set middle    [[$inst findITerm Y] getNet]
    set output    [[$second findITerm Y] getNet]
    foreach load [$output getITerms] {
      if {[$load isInputSignal]} {
        $load disconnect
        $load connect $input_net
      }
    }
    puts "eco: inverter pair [$inst getName] and [$second getName] taken off the enable path"
    dict set removed [$second getName] 1
    dict set removed $name 1
    odb::dbInst_destroy $second
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $middle
    odb::dbNet_destroy $output
    incr pairs
  }

  set moved 0
  dict for {name inst} $path {
    if {[dict exists $removed $name]} {
      continue
    }
    set loads [output_loads $inst]
    set alone [expr {[llength $loads] > 0}]
    foreach load $loads {
      if {$load ne $ena && ![dict exists $path [[$load getInst] getName]]} {
        set alone 0
      }
    }
    if {$alone} {
      $inst setLocation {*}[$gate getLocation]
      $inst setPlacementStatus PLACED
      incr moved
    }
  }
  puts "eco: enable path of $gate_name: $pairs inverter pairs out, $moved cells moved next to the gate"
}

# ECO_ENABLE_PATH fast (the default) restructures the enable, moves keeps
# its logic
set enable_path [expr {[env_var_exists_and_non_empty ECO_ENABLE_PATH] ? $::env(ECO_ENABLE_PATH) : "fast"}]

# Registers, gates and partition pins that desc_valid reaches through
# logic. The edit of the enable path keeps desc_valid at every one of
# them (the fast path adds none), which the stage checks, since a tie in
# the wrong place cuts the port off from the logic that it feeds.
proc port_reach {block port_name} {
  set reached [dict create]
  set seen [dict create]
  set nets [list [[$block findBTerm $port_name] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_boundary $inst]} {
        dict set reached "[$inst getName]/[[$iterm getMTerm] getName]" 1
        continue
      }
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [set next [signal_net $other]] ne ""} {
          lappend nets $next
        }
      }
    }
  }
  return $reached
}
set reach_before [port_reach $block desc_valid]
if {$enable_path eq "fast"} {
  fast_enable_path $block u_desc_gate/u_icg desc_valid
} elseif {$enable_path eq "moves"} {
  enable_path_moves $block u_desc_gate/u_icg desc_valid
} else {
  utl::error FLW 952 "ECO_ENABLE_PATH is $enable_path, not fast or moves"
}
set reach_after [port_reach $block desc_valid]
set lost [lmap pin [dict keys $reach_before] {expr {[dict exists $reach_after $pin] ? [continue] : $pin}}]
puts "eco: desc_valid reaches [dict size $reach_before] register, gate and partition pins before the enable edit,\
      [dict size $reach_after] after"
if {[llength $lost]} {
  utl::error FLW 953 "the enable edit cut desc_valid off from [llength $lost] pins: [lrange $lost 0 9]"
}

# --------------------------------------------------------------------------
# Repair of the port paths alone
# --------------------------------------------------------------------------

# Nothing is held with dont_touch. The repair works only on endpoints
# below their margin, which are the port paths, and a held net or cell on
# such a path stops it (run rel_a: ODB-0373 when repair_timing buffered a
# net that feeds the descriptor gate's enable). A changed cell on a clock
# net still fails the stage below.
#
# The registers and clock gates are clock sinks and keep their masters:
# every family of them is a dont_use target for the rest of the session
# (nothing is sized after the repair), so that repair_timing neither sizes
# nor swaps the threshold voltage of a register that launches a port path.
# On run F3v it resized u_desc_dist/dsc_valid[1], a sink of the descriptor
# gate's leaf, and the stage stopped with FLW 945. The sinks' pins and nets
# stay free for buffers.
proc sink_families {block} {
  set families [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![is_boundary $inst]} {
      continue
    }
    set data_out 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [signal_net $iterm] ne ""} {
        set data_out 1
      }
    }
    # A clock buffer drives a clock net; a register or gate also drives data
    set master [[$inst getMaster] getName]
    if {!$data_out && ![string match ICG* $master]} {
      continue
    }
    if {![regsub {x[0-9p]+[a-z]*_ASAP7_75t_[A-Z]+$} $master {x*_ASAP7_75t_*} family]} {
      utl::error FLW 954 "clock sink $master has no drive strength and flavour in its name"
    }
    dict incr families $family
  }
  return $families
}
set sink_families [sink_families $block]
set sink_cells {}
dict for {family count} $sink_families {
  lappend sink_cells {*}[get_lib_cells */$family]
}
puts "eco: [llength $sink_cells] library cells of [dict size $sink_families] clock-sink families\
      ([join [dict keys $sink_families] {, }]) kept from the repair"

# The moved cells have no wires yet, so every net is estimated from
# placement until the routed result is extracted again
estimate_parasitics -placement
eco_report "descriptor pins moved"

set_dont_use $::env(DONT_USE_CELLS)
set_dont_use $sink_cells

# The raw reset trunk of the boundary round runs on the clock layers, which
# placement estimates do not know: estimated, the raw-reset bound read
# -76.7 ps on revision R7, and its repair put a BUFx2 and a wire buffer
# into the trunk, whose new nets were routed on the signal layers (338.8
# ps flat at u_chan3's first cell against the 300 ps bound). While the
# repair runs, the trunk is held: its nets, its cells (input buffer, taps
# and trunk buffers, which a swap or resize would send back to the global
# router) and the port's own net, so that every net of a held cell is held
# too (a held cell on a free net stopped the repair with ODB-0373 on
# rel_a). All are free again before anything is written, and the stage
# fails if the repair changed a held net's pins or a held cell (FLW 955).
set trunk_nets {}
set trunk_cells {}
if {[env_var_exists_and_non_empty ECO_RESET_PORT]} {
  lassign [eco_route::reset_trunk $block $::env(ECO_RESET_PORT)] trunk_source trunk_nets
  lappend trunk_nets [[$block findBTerm $::env(ECO_RESET_PORT)] getNet]
  foreach inst [$block getInsts] {
    if {$inst eq $trunk_source || [string match reset_t* [$inst getName]]} {
      lappend trunk_cells $inst
    }
  }
}
proc trunk_state {nets cells} {
  set state {}
  foreach net $nets {
    lappend state [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  }
  foreach inst $cells {
    lappend state [cell_state $inst]
  }
  return $state
}
set trunk_before [trunk_state $trunk_nets $trunk_cells]
foreach object [concat $trunk_nets $trunk_cells] {
  $object setDoNotTouch 1
}
puts "eco: [llength $trunk_nets] nets and [llength $trunk_cells] cells of the reset trunk held during the repair"
set slew_margin [expr {[env_var_exists_and_non_empty SLEW_MARGIN] ? $::env(SLEW_MARGIN) : 0}]
set cap_margin  [expr {[env_var_exists_and_non_empty CAP_MARGIN] ? $::env(CAP_MARGIN) : 0}]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose

# Setup and hold repair only where a port path misses its margin
proc port_worst {side} {
  set slacks [lmap slack [dict values [port_slacks]] {lindex $slack $side}]
  return [tcl::mathfunc::min {*}[lsearch -all -inline -not -exact $slacks ""]]
}
if {[port_worst 0] < $::env(ECO_SETUP_MARGIN)} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
}
if {[port_worst 1] < $::env(ECO_HOLD_MARGIN)} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
}

foreach object [concat $trunk_nets $trunk_cells] {
  $object setDoNotTouch 0
}
if {[trunk_state $trunk_nets $trunk_cells] ne $trunk_before} {
  utl::error FLW 955 "the repair changed the held reset trunk"
}
eco_report "port paths repaired"
if {[env_var_exists_and_non_empty ECO_STOP_AFTER_REPAIR]} {
  puts "eco: stopped after the repair (ECO_STOP_AFTER_REPAIR), nothing written"
  exit 0
}

# --------------------------------------------------------------------------
# Legalization of new and moved cells
# --------------------------------------------------------------------------

# Unchanged cells are locked, so that legalization moves only new,
# resized and moved ones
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

# --------------------------------------------------------------------------
# Counts against the limits
# --------------------------------------------------------------------------

set added 0
set moved 0
set resized 0
set removed 0
set nets [dict create]
set now [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set now $name 1
  if {[dict exists $before $name]} {
    set state [dict get $before $name]
    if {$state eq [cell_state $inst]} {
      continue
    }
    if {[lrange $state 1 2] ne [lrange [cell_state $inst] 1 2]} {
      incr moved
    } else {
      incr resized
    }
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      utl::error FLW 945 "$name on clock net [$net getName] changed; the clock tree is frozen"
    }
    dict set nets [$net getName] $net
  }
}
dict for {name state} $before {
  if {![dict exists $now $name]} {
    incr removed
  }
}

# The specification allows 3% of the top's cells to be added or moved.
# A turned cell counts as moved, as in sign-off.
set changed_pct [expr {100.0 * ($added + $moved) / $start_cells}]
puts [format "eco: %d cells added, %d moved, %d resized, %d removed; added and moved are %.2f%% of %d" \
        $added $moved $resized $removed $changed_pct $start_cells]
if {$changed_pct > 3.0} {
  utl::error FLW 946 [format "%.2f%% of the top's cells added or moved, over the 3%% limit" $changed_pct]
}

# --------------------------------------------------------------------------
# Nets of moved pins and changed cells lose their wires
# --------------------------------------------------------------------------

foreach name $desc_pins {
  set net [[$block findBTerm $name] getNet]
  dict set nets [$net getName] $net
}

set nets [eco_route::select $block $before $nets]

global_route -end_incremental

# --------------------------------------------------------------------------
# Detailed routing of the changed nets
# --------------------------------------------------------------------------

eco_route::route $block $nets $::env(REPORTS_DIR)/6_eco_revision_drc.rpt \
  $::env(RESULTS_DIR)/eco_revision_maze.log $::env(REPORTS_DIR)/6_eco_revision_antennas.log

# --------------------------------------------------------------------------
# Fill, supplies and the result
# --------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

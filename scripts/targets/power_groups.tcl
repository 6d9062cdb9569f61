# ==========================================================================
# power_groups.tcl -- idle and workload power by group
# ==========================================================================

# The partition alone (POWER_LEVEL chan) takes a POWER_SCOPE on one of
# the bench's partition instances
set block_level  [expr {[info exists ::env(POWER_LEVEL)] ? $::env(POWER_LEVEL) : "block"}]
set block_mode   func
set block_corner slow

foreach name {POWER_OUT POWER_SCOPE POWER_RUNS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "Error: $name is not set"
    exit 2
  }
}
set out   $::env(POWER_OUT)
set scope $::env(POWER_SCOPE)
file mkdir $out

# --------------------------------------------------------------------------
# Runs
# --------------------------------------------------------------------------

# Name and VCD pairs
set runs $::env(POWER_RUNS)
if {[llength $runs] % 2 != 0 || ![dict exists $runs idle] || ![dict exists $runs workload]} {
  puts "Error: POWER_RUNS names no idle and workload VCD: $runs"
  exit 2
}

# A VCD older than a netlist comes from an earlier build and would
# annotate nets that have since changed, so it fails like a missing one
set netlists {}
foreach name {CHAN_NETLIST TOP_NETLIST} {
  if {[info exists ::env($name)] && [file readable $::env($name)]} {
    lappend netlists $::env($name)
  }
}
foreach run {idle workload} {
  set vcd [dict get $runs $run]
  if {![file readable $vcd]} {
    puts "Error: no VCD for $run at $vcd"
    exit 2
  }
  foreach netlist $netlists {
    if {[file mtime $vcd] < [file mtime $netlist]} {
      puts "Error: the $run VCD $vcd is older than $netlist"
      exit 2
    }
  }
}

source [file join [file dirname [info script]] .. flat_timing load_block.tcl]

# --------------------------------------------------------------------------
# Clock network
# --------------------------------------------------------------------------

# Leaf pins that a driver reaches, across the partition boundary
proc leaf_loads {pin} {
  set loads {}
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_leaf] && [$other is_load]} {
      lappend loads $other
    }
  }
  $iterator finish
  return $loads
}

# Output pins of an instance
proc output_pins {inst} {
  set outputs {}
  set iterator [$inst pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[$pin is_driver]} {
      lappend outputs $pin
    }
  }
  $iterator finish
  return $outputs
}

# Registers by name
set registers {}
foreach inst [all_registers -cells] {
  dict set registers [get_full_name $inst] 1
}

# Each cell reached from a clock source through buffers, inverters and
# gate clock pins, with the gates that lie above it
set clock_cells    {}
set gate_above     {}
set register_above {}
set clock_other    0
set pending {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend pending [list $source {}]
  }
}
for {set i 0} {$i < [llength $pending]} {incr i} {
  lassign [lindex $pending $i] driver gates
  foreach load [leaf_loads $driver] {
    set inst [$load instance]
    set name [get_full_name $inst]
    set cell [$inst liberty_cell]
    set ref  [get_property $inst ref_name]
    if {[string match fakeram_* $ref] || [dict exists $clock_cells $name]} {
      continue
    }
    if {[string match ICG* $ref]} {
      if {[$load port_name] eq "CLK" && ![dict exists $gate_above $name]} {
        dict set gate_above $name $gates
        foreach output [output_pins $inst] {
          lappend pending [list $output [concat $gates [list $name]]]
        }
      }
    } elseif {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
      dict set clock_cells $name $gates
      foreach output [output_pins $inst] {
        lappend pending [list $output $gates]
      }
    } elseif {[dict exists $registers $name]} {
      dict set register_above $name $gates
    } else {
      incr clock_other
    }
  }
}
puts [format "note: clock network of %d buffers and inverters, %d gates, %d registers, %d other loads" \
        [dict size $clock_cells] [dict size $gate_above] [dict size $register_above] $clock_other]
if {[dict size $register_above] == 0} {
  puts "Error: the clocks reach no register"
  exit 2
}

# --------------------------------------------------------------------------
# Idle switching and gate states
# --------------------------------------------------------------------------

# One run's switching and its standard-cell total as power.tcl takes it
proc read_run {run vcd} {
  read_vcd -scope $::scope $vcd
  report_activity_annotation > $::out/${run}_annotation.txt
  report_power -digits 6 > $::out/${run}_power.txt
  set handle [open $::out/${run}_annotation.txt]
  set annotation [read $handle]
  close $handle
  if {![regexp {unannotated\s+(\d+)} $annotation -> missing]} {
    puts "Error: no annotation count for $run in $::out/${run}_annotation.txt"
    exit 2
  }
  if {![regexp {vcd\s+(\d+)} $annotation -> from_vcd] || $from_vcd == 0} {
    puts "Error: the $run VCD annotates no pin under $::scope"
    exit 2
  }
  puts [format "note: %s switching of %.1f%% of the pins from the VCD" $run \
          [expr {100.0 * $from_vcd / ($from_vcd + $missing)}]]
  set total 0.0
  set found 0
  set handle [open $::out/${run}_power.txt]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(Sequential|Combinational|Clock)\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> group watts]} {
      set total [expr {$total + $watts}]
      incr found
    }
  }
  close $handle
  if {$found != 3 || $total <= 0.0} {
    puts "Error: $::out/${run}_power.txt lacks a power group or gives no power"
    exit 2
  }
  return $total
}

# Density, duty and origin of a pin's switching
proc pin_activity {inst port} {
  return [get_property [$inst find_pin $port] activity]
}

# Each read_vcd replaces the last one's switching, so the gate states
# are taken before the workload VCD is read
set report_total(idle) [read_run idle [dict get $runs idle]]

# Open all through the idle run, or closed all through it. A gate pin
# without switching from the VCD fails the run, because its state would
# then be a guess.
set gate_open   {}
set gate_closed {}
foreach inst [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
  set name [get_full_name $inst]
  set open 0
  foreach port {ENA SE} {
    lassign [pin_activity $inst $port] density duty origin
    if {$origin ni {vcd constant}} {
      puts "Error: $name/$port takes its idle switching from $origin, not the VCD"
      exit 2
    }
    if {$density == 0.0 && $duty > 0.5} {
      set open 1
    }
  }
  dict set gate_open $name $open
  lassign [pin_activity $inst GCLK] density duty origin
  if {$origin ni {vcd constant}} {
    puts "Error: $name/GCLK takes its idle switching from $origin, not the VCD"
    exit 2
  }
  dict set gate_closed $name [expr {$density == 0.0}]
}

# --------------------------------------------------------------------------
# Groups
# --------------------------------------------------------------------------

# Group keys and labels
if {$block_level eq "block"} {
  set partition_names $partitions
} else {
  set partition_names [list rrs_chan]
}
set groups [list \
  top_trunk        "top clock trunk" \
  top_tree         "top clock tree below the trunk"]
foreach partition $partition_names {
  lappend groups ${partition}_above  "$partition clock tree above the gates" \
                 ${partition}_open   "$partition clock tree below open gates" \
                 ${partition}_closed "$partition clock tree below closed gates"
}
lappend groups \
  gates_open       "clock gates, always open" \
  gates_other      "clock gates, others" \
  balance_running  "clock balance and pad buffers, running" \
  balance_stopped  "clock balance and pad buffers, stopped" \
  registers_closed "registers behind a closed gate" \
  registers_other  "registers, others" \
  hold             "hold buffers" \
  logic            "other combinational logic"

# Partition of an instance, empty at the top
proc partition_of {name} {
  if {$::block_level ne "block"} {
    return rrs_chan
  }
  if {[regexp {^(u_chan\d+)/} $name -> partition]} {
    return $partition
  }
  return ""
}

# Whether a gate above is closed in idle
proc stopped {gates} {
  foreach gate $gates {
    if {[dict get $::gate_closed $gate]} {
      return 1
    }
  }
  return 0
}

# Group of an instance, empty for none
proc group_of {inst name} {
  set ref [get_property $inst ref_name]
  set cell [$inst liberty_cell]
  set leaf [lindex [split $name /] end]
  if {[string match ICG* $ref]} {
    return [expr {[dict get $::gate_open $name] ? "gates_open" : "gates_other"}]
  }
  if {[dict exists $::clock_cells $name]} {
    set gates [dict get $::clock_cells $name]
    if {[string match *delaybuf_* $leaf] || [string match clk_pad_* $leaf]} {
      return [expr {[stopped $gates] ? "balance_stopped" : "balance_running"}]
    }
    set partition [partition_of $name]
    if {$partition eq ""} {
      # The core_clk port net has no driving cell, so its own switching
      # is in no instance's power, nor in report_power's groups
      return [expr {[string match clk_trunk_* $leaf] ? "top_trunk" : "top_tree"}]
    }
    if {[llength $gates] == 0} {
      return ${partition}_above
    }
    return [expr {[stopped $gates] ? "${partition}_closed" : "${partition}_open"}]
  }
  if {$cell eq "NULL"} {
    return ""
  }
  if {[dict exists $::registers $name]} {
    if {[dict exists $::register_above $name] && [stopped [dict get $::register_above $name]]} {
      return registers_closed
    }
    return registers_other
  }
  if {[regexp {^hold\d+$} $leaf] && [$cell is_buffer]} {
    return hold
  }
  return logic
}

# Every standard cell into one group
set instances {}
set unplaced  {}
foreach inst [sta::network_leaf_instances] {
  set name [get_full_name $inst]
  if {[string match fakeram_* [get_property $inst ref_name]]} {
    continue
  }
  set group [group_of $inst $name]
  if {$group eq ""} {
    lappend unplaced $name
    continue
  }
  lappend instances [list $inst $group]
}
if {[llength $unplaced] > 0} {
  puts "Error: [llength $unplaced] instances in no group, first [lindex $unplaced 0]"
  exit 2
}

# --------------------------------------------------------------------------
# Power of each group
# --------------------------------------------------------------------------

# Sums of one run
proc group_power {run} {
  set scene [sta::cmd_scene]
  foreach {group label} $::groups {
    set ::power($run,$group) 0.0
    set ::group_leakage($run,$group) 0.0
    set ::count($group) 0
  }
  set ::leakage($run) 0.0
  set ::sum($run) 0.0
  set ::instance_power($run) {}
  foreach entry $::instances {
    lassign $entry inst group
    lassign [sta::instance_power $inst $scene] internal switching leakage total
    lappend ::instance_power($run) $total
    set ::power($run,$group) [expr {$::power($run,$group) + $total}]
    set ::group_leakage($run,$group) [expr {$::group_leakage($run,$group) + $leakage}]
    set ::leakage($run) [expr {$::leakage($run) + $leakage}]
    set ::sum($run) [expr {$::sum($run) + $total}]
    incr ::count($group)
  }
}

group_power idle
set report_total(workload) [read_run workload [dict get $runs workload]]
group_power workload

# --------------------------------------------------------------------------
# Tables
# --------------------------------------------------------------------------

set table [open $out/power_instances.tsv w]
puts $table "instance\tcell\tgroup\tidle_mw\tworkload_mw"
foreach entry $instances idle $instance_power(idle) workload $instance_power(workload) {
  lassign $entry inst group
  puts $table [format "%s\t%s\t%s\t%.6f\t%.6f" [get_full_name $inst] [get_property $inst ref_name] \
                 $group [expr {1000.0 * $idle}] [expr {1000.0 * $workload}]]
}
close $table

# Open and closed are the gates' states all through the idle run
set row_format "%-46s %7s %9s %6s %12s %11s %10s"
set table [open $out/power_groups.txt w]
set lines [list [format $row_format group cells idle_mw idle_% idle_leak_mw workload_mw workload_%]]
foreach {group label} $groups {
  lappend lines [format $row_format $label $count($group) \
                   [format %.4f [expr {1000.0 * $power(idle,$group)}]] \
                   [format %.1f [expr {100.0 * $power(idle,$group) / $sum(idle)}]] \
                   [format %.4f [expr {1000.0 * $group_leakage(idle,$group)}]] \
                   [format %.4f [expr {1000.0 * $power(workload,$group)}]] \
                   [format %.1f [expr {100.0 * $power(workload,$group) / $sum(workload)}]]]
}
lappend lines [format $row_format "sum of the groups" [llength $instances] \
                 [format %.4f [expr {1000.0 * $sum(idle)}]] 100.0 \
                 [format %.4f [expr {1000.0 * $leakage(idle)}]] \
                 [format %.4f [expr {1000.0 * $sum(workload)}]] 100.0]
lappend lines [format $row_format "report_power, standard cells" "" \
                 [format %.4f [expr {1000.0 * $report_total(idle)}]] "" "" \
                 [format %.4f [expr {1000.0 * $report_total(workload)}]] ""]
lappend lines [format $row_format "leakage of all standard cells, in the sum" "" \
                 [format %.4f [expr {1000.0 * $leakage(idle)}]] \
                 [format %.1f [expr {100.0 * $leakage(idle) / $sum(idle)}]] "" \
                 [format %.4f [expr {1000.0 * $leakage(workload)}]] \
                 [format %.1f [expr {100.0 * $leakage(workload) / $sum(workload)}]]]
foreach line $lines {
  puts $line
  puts $table $line
}
close $table

# --------------------------------------------------------------------------
# Groups against the report_power total
# --------------------------------------------------------------------------

set failed 0
foreach run {idle workload} {
  set error_pct [expr {100.0 * abs($sum($run) - $report_total($run)) / $report_total($run)}]
  puts [format "power_groups_error_pct_%s %.4f limit 0.1" $run $error_pct]
  if {$error_pct > 0.1} {
    puts "Error: the $run groups sum to [format %.4f [expr {1000.0 * $sum($run)}]] mW, not the\
          [format %.4f [expr {1000.0 * $report_total($run)}]] mW of report_power"
    set failed 1
  }
}
exit [expr {$failed ? 2 : 0}]

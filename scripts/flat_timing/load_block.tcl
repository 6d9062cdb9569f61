# ==========================================================================
# load_block.tcl -- whole block or one level, netlists and SPEF
# ==========================================================================

# Sourced by the flat scripts in plain OpenSTA. The caller sets
# block_level (block or chan), block_corner (slow, typical or fast) and
# block_mode (func or shift), and the environment names the files.

set platform $::env(FLOW_HOME)/platforms/asap7
set root     $::env(ROOT)

proc required_file {name} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "Error: $name does not name a readable file"
    exit 2
  }
  return $::env($name)
}

# --------------------------------------------------------------------------
# Libraries of the corner
# --------------------------------------------------------------------------

set corner_tag [dict get {slow SS typical TT fast FF} $block_corner]
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner_tag}_nldm_*.lib*]] {
    if {![string match *250407* $lib]} {
      read_liberty $lib
    }
  }
}

# The SRAMs have a typical view only
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# --------------------------------------------------------------------------
# Netlists and parasitics
# --------------------------------------------------------------------------

set chan_netlist [required_file CHAN_NETLIST]
set chan_spef    [required_file CHAN_SPEF]
read_verilog $chan_netlist

# The top SPEF must be read before the partitions' own. OpenSTA joins a
# partition's part of a boundary net to the top's part only in that order,
# and a later reading of the top SPEF drops the partitions' parts again.
proc read_parasitics {} {
  if {$::block_level eq "block"} {
    read_spef $::top_spef
    foreach partition $::partitions {
      read_spef -path $partition $::chan_spef
    }
  } else {
    read_spef $::chan_spef
  }
}

if {$block_level eq "block"} {
  set top_netlist [required_file TOP_NETLIST]
  set top_spef    [required_file TOP_SPEF]
  read_verilog $top_netlist
  link_design rrs_top
  set partitions {}
  foreach cell [get_cells -filter "ref_name == rrs_chan" *] {
    lappend partitions [get_full_name $cell]
  }
  set partitions [lsort -dictionary $partitions]
  if {[llength $partitions] != 8} {
    puts "Error: [llength $partitions] partition instances in the top netlist, 8 expected"
    exit 2
  }
  # The ECO revision is timed at its own budgets (FLAT_TOP_CONSTRAINTS
  # rrs_top_eco)
  set top_constraints rrs_top
  if {[info exists ::env(FLAT_TOP_CONSTRAINTS)] && $::env(FLAT_TOP_CONSTRAINTS) ne ""} {
    set top_constraints $::env(FLAT_TOP_CONSTRAINTS)
  }
  set block_sdc $root/constraints/$top_constraints.$block_mode.sdc
  if {![file isfile $block_sdc]} {
    puts "Error: no SDC $block_sdc"
    exit 2
  }
} else {
  link_design rrs_chan
  set block_sdc $root/constraints/rrs_chan.$block_mode.sdc
}
read_parasitics

# --------------------------------------------------------------------------
# Constraints on the built tree
# --------------------------------------------------------------------------

# The port budgets count from the propagated register clock arrivals, so
# the SDC is read after the parasitics. Its set_load then needs the SPEF
# once more, or the port nets keep the load of the first reading.
# Scan controls are held as in sign-off, never left free as in the flow
unset -nocomplain ::env(SCAN_CONTROLS_FREE)
set ::clock_tree_built 1

# --------------------------------------------------------------------------
# Port reference of the top's own sign-off
# --------------------------------------------------------------------------

# The top's sign-off times the partitions as macros, so its port budgets
# count from the register nearest the mean arrival of the top's own
# registers. Here the partitions' registers would join that mean (598.6
# ps against 721.3 ps at the capturing registers in run T8). The SDC is
# therefore read once with plain clock references, the reference of each
# clock is found among the top's own registers, FLAT_OWN_REGISTERS (a
# pattern of their instance names, all by default), and the SDC is read
# again with those references (rrs_port_reference). A clock that reaches
# none of them keeps a plain clock reference, as at the top. core_clk must
# reach some, or the run fails.
proc own_port_references {partitions pattern} {
  sta::worst_slack_cmd max
  set own {}
  foreach pin [sta::all_registers -clock_pins] {
    set name [get_full_name $pin]
    set inside 0
    foreach partition $partitions {
      if {[string match $partition/* $name]} {
        set inside 1
        break
      }
    }
    if {$inside || ![string match $pattern [get_full_name [$pin instance]]]} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} {
      continue
    }
    dict for {clock corners} [::clock_arrival::at_vertex $vertex $edge] {
      dict for {corner time} $corners {
        dict lappend own $clock [list $name $time [::clock_arrival::at_vertex $vertex rise 1]]
      }
    }
  }
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set ::rrs_port_reference($clock_name) ""
    if {![dict exists $own $clock_name]} {
      continue
    }
    set entries [dict get $own $clock_name]
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 1}]] / [llength $entries]}]
    set best ""
    set best_off 1e9
    foreach entry [lsort -index 0 $entries] {
      lassign $entry name time rising
      if {![dict exists $rising $clock_name]} {
        continue
      }
      set off [expr {abs([lindex [dict get $rising $clock_name] 1] - $mean)}]
      if {$off < $best_off} {
        set best $name
        set best_off $off
      }
    }
    set ::rrs_port_reference($clock_name) $best
    puts [format "note: %s reference %s, mean of %d own registers %.1f ps" $clock_name \
            $best [llength $entries] [expr {$mean * 1e12}]]
  }
  if {$::rrs_port_reference(core_clk) eq ""} {
    puts "Error: core_clk reaches no register of the top's own matching $pattern"
    exit 2
  }
}

# --------------------------------------------------------------------------
# Clock gate controls
# --------------------------------------------------------------------------

# OpenSTA passes no rising edge through an ICG whose ENA or SE the case
# analysis holds at 1. In function mode scan_en at 0 holds the enable of
# every always-open gate (test_mode | ~scan_en) at 1, and in shift mode
# test_mode and scan_en at 1 hold SE of every gate at 1, so that the
# registers behind those gates would have no clock: with scan_en held,
# 35,446 endpoints of run T11 were unconstrained in function mode, the
# partitions' register inputs among them. The controls that would hold a
# gate input at 1 are therefore left free after the SDC is read: scan_en
# in function mode, scan_en and test_mode in shift mode. Neither has an
# input delay then, so no path starts at them. The scan flops' SI and D
# inputs stay timed in both modes, as in sign-off's reports.
proc release_gate_controls {mode} {
  # FLAT_HOLD_CONTROLS=1 keeps the case analysis, for the negative case
  if {[info exists ::env(FLAT_HOLD_CONTROLS)] && $::env(FLAT_HOLD_CONTROLS)} {
    puts "note: $mode mode, scan controls held by case analysis (FLAT_HOLD_CONTROLS)"
    return
  }
  set controls [expr {$mode eq "shift" ? {scan_en test_mode} : {scan_en}}]
  foreach name $controls {
    set port [get_ports $name]
    unset_case_analysis $port
    set_false_path -from $port
  }
  puts "note: $mode mode, [join $controls { and }] left free for the clock gates"
}

if {$block_level eq "block"} {
  foreach clock_name {core_clk ch0_clk ch1_clk ch2_clk ch3_clk ch4_clk ch5_clk ch6_clk ch7_clk} {
    set ::rrs_port_reference($clock_name) ""
  }
  read_sdc $block_sdc
  set_propagated_clock [all_clocks]
  release_gate_controls $block_mode
  set own_pattern [expr {[info exists ::env(FLAT_OWN_REGISTERS)] ? $::env(FLAT_OWN_REGISTERS) : "*"}]
  own_port_references $partitions $own_pattern
}

read_sdc $block_sdc
set_propagated_clock [all_clocks]
release_gate_controls $block_mode
read_parasitics

# The top's SDC does not see the SRAMs inside the partitions. They get the
# partition SDC's 10% derate, since their Liberty is typical only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_*]

# --------------------------------------------------------------------------
# Raw reset bounds, split at the partition pins
# --------------------------------------------------------------------------

# Each level bounds its raw reset paths on its own (300 ps each in function
# mode, a quarter of the period in shift mode): the top from its port to
# the partition's reset pin, the partition from that pin to its
# synchronizers' first stages, so at most twice the bound from the port.
# Flat, the top's bound from the port would run on through the pin and
# put both levels' paths under one bound (472.7 ps against 300 ps at
# u_chan7/u_core_reset/stage1 on run T11). The paths into the partitions
# therefore take twice the bound, and the top's part is read on its own
# (raw_reset_pin_arrivals). OpenSTA takes neither a hierarchical pin nor
# a cell input as an endpoint, so that part is read at the first cell
# inputs inside each partition, which adds the partition's wire from its
# pin to them.
proc split_raw_reset_bounds {partitions mode} {
  if {$mode eq "func"} {
    if {![info exists ::raw_reset_bound]} {
      puts "Error: the top's function-mode SDC set no raw_reset_bound"
      exit 2
    }
    set bound $::raw_reset_bound
  } else {
    set bound [expr {[get_property [get_clocks core_clk] period] / 4}]
  }
  if {[info exists ::env(FLAT_RAW_RESET_BOUND_PS)] && $::env(FLAT_RAW_RESET_BOUND_PS) ne ""} {
    set bound $::env(FLAT_RAW_RESET_BOUND_PS)
    puts "note: raw reset bound set to $bound ps (FLAT_RAW_RESET_BOUND_PS)"
  }
  set entries {}
  foreach partition $partitions {
    foreach pin_name {core_rst_n chan_rst_n} {
      set found 0
      foreach leaf [get_pins -quiet -of_objects [get_nets $partition/$pin_name]] {
        if {[get_property $leaf is_hierarchical] || [get_property $leaf direction] ne "input" ||
            ![string match $partition/* [get_full_name $leaf]]} {
          continue
        }
        lappend entries $leaf
        incr found
      }
      if {!$found} {
        puts "Error: $partition/$pin_name reaches no cell input inside $partition"
        exit 2
      }
    }
  }
  set ::raw_reset_entries $entries
  set ::raw_reset_pin_bound $bound
  set raw_resets [get_ports {core_rst_n ch*_rst_n}]
  set_max_delay -ignore_clock_latency [expr {2 * $bound}] -from $raw_resets -through $entries
  puts "note: raw reset bound of $bound ps to [llength $entries] cell inputs inside the partitions,\
        [expr {2 * $bound}] ps beyond them"
}

# The latest arrival from a raw reset port at each entry, as a list of
# {pin arrival} pairs, latest first. An entry that no path reaches fails
# the run.
proc raw_reset_pin_arrivals {} {
  set raw_resets [get_ports {core_rst_n ch*_rst_n}]
  set arrivals {}
  foreach leaf $::raw_reset_entries {
    set name [get_full_name $leaf]
    set arrival ""
    foreach path [find_timing_paths -from $raw_resets -through $leaf -path_delay max] {
      foreach point [get_property $path points] {
        if {[get_full_name [get_property $point pin]] eq $name} {
          set arrival [get_property $point arrival]
        }
      }
    }
    if {$arrival eq ""} {
      puts "Error: no raw reset path reaches $name"
      exit 2
    }
    lappend arrivals [list $name $arrival]
  }
  return [lsort -real -decreasing -index 1 $arrivals]
}

if {$block_level eq "block"} {
  split_raw_reset_bounds $partitions $block_mode
}

# --------------------------------------------------------------------------
# The partitions' own crossing exceptions
# --------------------------------------------------------------------------

# The top's SDC does not see the completion FIFO inside each partition.
# Its crossing exceptions are those of the partition SDC (section
# "Completion FIFO crossings", the same in both modes), with the
# partition's chan_clk named as the top's chN_clk and the bound of one
# core_clk period of the mode. A set that matches nothing fails the run,
# so a renamed register cannot drop an exception silently.
proc partition_objects {kind partition pattern} {
  current_instance $partition
  set objects [get_$kind -hierarchical $pattern]
  current_instance
  if {[llength $objects] == 0} {
    puts "Error: $partition has no $kind matching $pattern"
    exit 2
  }
  return $objects
}

if {$block_level eq "block"} {
  set core_clock  [get_clocks core_clk]
  set core_period [get_property $core_clock period]
  foreach partition $partitions {
    if {![regexp {^u_chan(\d)$} $partition -> channel]} {
      puts "Error: partition instance $partition is not named u_chanN"
      exit 2
    }
    set chan_clock [get_clocks ch${channel}_clk]
    set write_pointer_sync [partition_objects pins  $partition u_cpl_cdc/u_write_pointer_sync/stage1*/D]
    set read_pointer_sync  [partition_objects pins  $partition u_cpl_cdc/u_read_pointer_sync/stage1*/D]
    set fifo_words         [partition_objects cells $partition u_cpl_cdc/fifo*]
    set_max_delay $core_period -ignore_clock_latency -from $chan_clock -to $write_pointer_sync
    set_false_path -hold -from $chan_clock -to $write_pointer_sync
    set_max_delay $core_period -ignore_clock_latency -from $core_clock -to $read_pointer_sync
    set_false_path -hold -from $core_clock -to $read_pointer_sync
    set_max_delay $core_period -ignore_clock_latency -from $fifo_words -to $core_clock
    set_false_path -hold -from $fifo_words -to $core_clock
    puts "note: $partition crossing exceptions on [llength $write_pointer_sync] write and\
          [llength $read_pointer_sync] read pointer stages and [llength $fifo_words] FIFO words"
  }
}

# ==========================================================================
# tap_align.tcl -- the top registers' tap aligned to the partitions on
# extraction
# ==========================================================================

# Sourced by eco.tcl in a round on the top's extraction, ahead of its
# repair. The tree step (top_cts_post.tcl) balances the top's registers,
# which hang on the tap net clk_top_tap behind a chain of delay buffers
# (clk_tap_delay_*), to the partitions' registers: the partition pins'
# arrival plus the partition's own insertion from its slow view. It does
# so on placement parasitics corrected by a global route, and the routed
# top can come out otherwise: on run T19's routed base, flat timing read
# the top's registers from 559.8 to 603.0 ps and the partitions' from
# 534.0 to 587.7 ps at SS (make target-clock-block), so the top's latest
# registers were 15.3 ps after the partitions' latest and over the
# block's 595 ps.
#
# Here both are read on the round before's extraction at the slow
# corner's late arrival (the session loads both corners, and the early
# arrival it gives is the fast corner's): the partitions' latest as the
# latest pin plus the view's insertion, which the view gives without the
# SDC's derates and which therefore takes the late derate
# (TAP_ALIGN_LATE_DERATE, 1.05 as in the SDC), the top's as its latest
# register under the tap. While the
# top's latest is after the partitions' latest, the delay buffer next to
# the tap goes out of the chain, its load onto its input net. One that
# would leave the top's latest more than TAP_ALIGN_WINDOW_PS (the tree
# step's window, 40 ps) before the partitions' stays. Every other clock
# cell stays as built. The nets whose pins changed are returned, so that
# the round routes them again.

namespace eval tap_align {
}

proc tap_align::late_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc tap_align::output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Register clock pins below a net, through buffers and clock gates
proc tap_align::register_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match ICG* $master]} {
      set next [output_net $inst]
      if {$next ne "NULL"} {
        lappend pins {*}[register_pins $next]
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend pins "[$inst getName]/CLK"
    }
  }
  return $pins
}

proc tap_align::latest {pins} {
  set latest -1e9
  foreach pin $pins {
    set latest [expr {max($latest, [late_arrival $pin])}]
  }
  return $latest
}

# The partition's own insertion: the clock tree path of core_clk in its
# slow view, the mean of rise and fall, as the tree step reads it
proc tap_align::view_insertion {} {
  set chan_lib [lsearch -inline [split $::env(SLOW_LIB_FILES)] *rrs_chan*]
  if {$chan_lib eq ""} {
    utl::error FLW 971 "tap_align: no partition view in SLOW_LIB_FILES"
  }
  set handle [open $chan_lib]
  set values {}
  set state start
  foreach line [split [read $handle] "\n"] {
    switch -- $state {
      start { if {[string match {*pin("core_clk")*} $line]} { set state pin } }
      pin   { if {[string match *max_clock_tree_path* $line]} { set state arc } }
      arc   {
        if {[regexp {values\("([0-9.]+)"\)} $line -> value]} {
          lappend values $value
          if {[llength $values] == 2} { break }
        }
      }
    }
  }
  close $handle
  if {[llength $values] != 2} {
    utl::error FLW 972 "tap_align: no clock tree path for core_clk in $chan_lib"
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

proc tap_align::run {block} {
  set window [expr {[info exists ::env(TAP_ALIGN_WINDOW_PS)] ? $::env(TAP_ALIGN_WINDOW_PS) : 40.0}]
  set tap_net [$block findNet clk_top_tap]
  if {$tap_net eq "NULL"} {
    utl::error FLW 973 "tap_align: no net clk_top_tap"
  }
  set tap_pins [register_pins $tap_net]
  set partition_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst findITerm core_clk] ne "NULL"} {
      lappend partition_pins "[$inst getName]/core_clk"
    }
  }
  if {![llength $tap_pins] || ![llength $partition_pins]} {
    utl::error FLW 974 "tap_align: [llength $tap_pins] registers on the tap, [llength $partition_pins] partition pins"
  }
  set derate [expr {[info exists ::env(TAP_ALIGN_LATE_DERATE)] ? $::env(TAP_ALIGN_LATE_DERATE) : 1.05}]
  set insertion [expr {$derate * [view_insertion]}]
  set partitions [expr {[latest $partition_pins] + $insertion}]
  set changed [dict create]
  set removed 0
  while {1} {
    set top [latest $tap_pins]
    set tap_buffer ""
    foreach iterm [$tap_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set tap_buffer [$iterm getInst]
      }
    }
    set input_net [[$tap_buffer findITerm A] getNet]
    set delay ""
    foreach iterm [$input_net getITerms] {
      if {[$iterm isOutputSignal] && [string match clk_tap_delay_* [[$iterm getInst] getName]]} {
        set delay [$iterm getInst]
      }
    }
    puts [format "tap_align: top registers' latest %.1f ps, partitions' latest %.1f ps (pins and %.1f ps of view, derated)" \
            $top $partitions $insertion]
    if {$top <= $partitions || $delay eq "" || [llength [$input_net getITerms]] != 2} {
      break
    }
    set step [expr {[late_arrival "[$delay getName]/Y"] - [late_arrival "[$delay getName]/A"]}]
    if {$top - $step < $partitions - $window} {
      puts [format "tap_align: %s stays, since without its %.1f ps the top's latest would stand more than %.0f ps early" \
              [$delay getName] $step $window]
      break
    }
    set upstream [[$delay findITerm A] getNet]
    [$tap_buffer findITerm A] disconnect
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $input_net
    [$tap_buffer findITerm A] connect $upstream
    dict set changed [$upstream getName] $upstream
    incr removed
    puts [format "tap_align: delay buffer out of the tap's chain (%.1f ps)" $step]
  }
  puts "tap_align: $removed delay buffers out of the tap's chain"
  return $changed
}

# ==========================================================================
# cts_pre.tcl -- clock wire model and SRAM clock pins before the tree
# ==========================================================================

# The tree is routed on M5 and M6, so it is estimated on M5 rather than
# with the platform's average clock wire.
set_wire_rc -clock -layer M5

# SRAM clock pins off the tree
#
# The tree builder puts macros on a tree of their own, which clocks them
# well ahead of the registers. They are taken off their nets here and
# joined to the nearest leaf of the register tree after it is built.
set ::rrs_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram_* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set clock_net [$clock_pin getNet]
  lappend ::rrs_sram_clocks [list [$inst getName] [$clock_net getName]]
  $clock_pin disconnect
  puts "cts_pre: [$inst getName] taken off [$clock_net getName]"
}

# --------------------------------------------------------------------------
# Coarse clock gates' size (optional)
# --------------------------------------------------------------------------

# The RTL's coarse gates (u_icg of each gate wrapper) are ICGx1. Each
# drives the root buffer of its unit's tree, and on run C19 the deepest
# branch took 43.9 ps at SS in bank 0's gate of u_xport. With
# CHAN_COARSE_GATE_CELL set, they take that cell before the tree is built.
if {[info exists ::env(CHAN_COARSE_GATE_CELL)] && $::env(CHAN_COARSE_GATE_CELL) ne ""} {
  set coarse_master [[ord::get_db] findMaster $::env(CHAN_COARSE_GATE_CELL)]
  if {$coarse_master eq "NULL"} {
    utl::error FLW 912 "no master $::env(CHAN_COARSE_GATE_CELL) for the coarse clock gates"
  }
  set resized 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [string match *u_icg [$inst getName]]} {
      $inst swapMaster $coarse_master
      incr resized
    }
  }
  puts "cts_pre: $resized coarse clock gates to $::env(CHAN_COARSE_GATE_CELL)"
}

# --------------------------------------------------------------------------
# Inferred clock gates cloned by location
# --------------------------------------------------------------------------

# Synthesis gives one gate to each enable, however far its registers
# spread: in run C10 the transmit skid buffer's gates fed 101 and 102
# registers over 97 and 110 um, and their leaves missed the clock slew
# limit at TT. Each gate whose registers span more than
# CHAN_GATE_SPAN_UM (width plus height) is cut into groups by halving the
# longer side, until no group spans more, and each group gets a copy of
# the gate at its centre, on the same clock, enable and test enable. The
# tree builder then gives each copy a compact tree of its own. The coarse
# gates beside the clock pins (u_icg) are left alone.
proc gate_groups {points span} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= $span || [llength $points] < 2} {
    return [list $points]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set points [lsort -integer -index $axis $points]
  set half [expr {[llength $points] / 2}]
  return [concat [gate_groups [lrange $points 0 [expr {$half - 1}]] $span] \
                 [gate_groups [lrange $points $half end] $span]]
}

if {[info exists ::env(CHAN_GATE_SPAN_UM)]} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set span  [expr {int($::env(CHAN_GATE_SPAN_UM) * $dbu)}]
  set cloned 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [string match *u_icg [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set points {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend points [list $x $y $iterm]
      }
    }
    if {[llength $points] < 2} {
      continue
    }
    set groups [gate_groups $points $span]
    if {[llength $groups] < 2} {
      continue
    }
    set index 0
    foreach group $groups {
      set cx [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]] / double([llength $group]))}]
      set cy [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double([llength $group]))}]
      if {$index == 0} {
        $inst setLocation $cx $cy
        incr index
        continue
      }
      set clone [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy$index"]
      set clone_net [odb::dbNet_create $block "[$output getName]_copy$index"]
      $clone_net setSigType CLOCK
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      [$clone findITerm GCLK] connect $clone_net
      foreach point $group {
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $clone_net
      }
      $clone setLocation $cx $cy
      $clone setPlacementStatus PLACED
      incr index
      incr cloned
    }
    puts [format "cts_pre: %s cut into %d groups of %s registers" [$inst getName] [llength $groups] \
            [join [lmap group $groups {llength $group}] " "]]
  }
  puts "cts_pre: $cloned gate copies"
}

# ==========================================================================
# eco_split.tcl -- a net's loads split by location among clones of its driver
# ==========================================================================

# Sourced by eco_boundary.tcl and cts_post.tcl. A buffer or inverter
# whose loads spread over a wide area drives long wires on the resistive
# lower layers, and the far loads see a slow edge however strong the
# driver is (run E7v:
# u_xbar/u_request/net16208, 77 loads on one BUFx12, 358.4 ps at SS
# against 320 ps after the first round had upsized its driver). The loads
# are cut into location groups, each group gets a clone of the driver on
# the driver's own input net, and each driver stands at the centre of its
# group. A clone of a buffer or an inverter gives the same function, so
# the netlist stays equivalent, and the depth of the path is unchanged.

namespace eval eco_split {}

# Location of a load: its instance's origin, in database units
proc eco_split::point {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  return [list $x $y $iterm]
}

# Points {x y iterm} halved along the wider side until no group holds more
# than max_loads
proc eco_split::groups {points max_loads} {
  if {[llength $points] <= $max_loads} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set points [lsort -integer -index $axis $points]
  set half [expr {[llength $points] / 2}]
  return [concat [groups [lrange $points 0 [expr {$half - 1}]] $max_loads] \
                 [groups [lrange $points $half end] $max_loads]]
}

# Half perimeter of the loads' box, um
proc eco_split::span_um {block points} {
  set dbu [$block getDbUnitsPerMicron]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                       [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
}

proc eco_split::centre {group} {
  set count [llength $group]
  set x [expr {round(double([tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]]) / $count)}]
  set y [expr {round(double([tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]]) / $count)}]
  return [list $x $y]
}

# The driver (output Y, input A) keeps the first group; every other group
# moves to a clone on a new net of the net's signal type. Returns the
# number of clones.
proc eco_split::split {block net driver groups} {
  set input [[$driver findITerm A] getNet]
  set master [$driver getMaster]
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set clone [odb::dbInst_create $block $master "[$driver getName]_split$index"]
    set clone_net [odb::dbNet_create $block "[$net getName]_split$index"]
    $clone_net setSigType [$net getSigType]
    [$clone findITerm A] connect $input
    [$clone findITerm Y] connect $clone_net
    foreach point $group {
      set iterm [lindex $point 2]
      $iterm disconnect
      $iterm connect $clone_net
    }
    $clone setLocation {*}[centre $group]
    $clone setPlacementStatus PLACED
  }
  $driver setLocation {*}[centre [lindex $groups 0]]
  $driver setPlacementStatus PLACED
  return $index
}

# Loads of a net and its driver instance: {driver points}
proc eco_split::loads {net} {
  set driver ""
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lappend points [point $iterm]
    }
  }
  return [list $driver $points]
}

# A cell whose outputs drive nothing: the tree builder's dummy loads
# (clkload*, an inverter that only balances a leaf's capacitance)
proc eco_split::dummy_load {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# Clock leaves: a buffer on a CLOCK net whose loads are register clock
# pins (4 or more, with the tree builder's dummy loads among them) spread
# over more than span_um (half perimeter) is split in two halves along the
# wider side. Returns the leaves split, each as {net loads span}.
proc eco_split::clock_leaves {block span_um} {
  set split {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    lassign [loads $net] driver points
    if {$driver eq "" || [llength $points] < 4 ||
        ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set registers 1
    foreach point $points {
      set inst [[lindex $point 2] getInst]
      if {![[$inst getMaster] isSequential] && ![dummy_load $inst]} {
        set registers 0
        break
      }
    }
    if {!$registers || [set span [span_um $block $points]] <= $span_um} {
      continue
    }
    set half [expr {([llength $points] + 1) / 2}]
    lappend split [list [$net getName] [llength $points] [format %.1f $span]]
    split $block $net $driver [groups $points $half]
  }
  return $split
}

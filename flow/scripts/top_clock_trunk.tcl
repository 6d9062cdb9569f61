# ==========================================================================
# top_clock_trunk.tcl -- H-tree from core_clk to the partition clock pins
# ==========================================================================

# Sourced by top_cts_pre.tcl when TOP_CLOCK_TRUNK is 1. The trunk of the
# plan (architecture, clock tree section): core_clk runs from its port at
# the spine's west end along the spine to its centre, and branches there
# into a balanced tree to the eight partition clock pins. Every pin then
# sits behind the same number of buffers and the same wire length.
#
#   port -> chain -> centre -+- chain -> west quarter -+- column 0 -> N, S
#                            |                         +- column 1 -> N, S
#                            +- chain -> east quarter -+- column 2 -> N, S
#                                                      +- column 3 -> N, S
#
# Buffers stand on the spine's centre line, at most TOP_TRUNK_STEP um
# apart, and are legalized by the detailed placement of the tree step.
# The top's own registers move to a tap net behind one buffer at the port,
# and the tree builder is told to build on that net and on the gated nets
# below it only (-clk_nets), so the trunk is not buffered again. The tap
# is delayed to the partitions' registers after the tree (top_cts_post.tcl).

set trunk_master_name [expr {[info exists ::env(TOP_TRUNK_BUF)] ? $::env(TOP_TRUNK_BUF) : "BUFx16f_ASAP7_75t_L"}]
set ::trunk_step [expr {[info exists ::env(TOP_TRUNK_STEP)] ? $::env(TOP_TRUNK_STEP) : 140.0}]

set block [ord::get_db_block]
set ::trunk_dbu [$block getDbUnitsPerMicron]
set ::trunk_master [[ord::get_db] findMaster $trunk_master_name]
if {$::trunk_master eq "NULL"} {
  utl::error FLW 960 "trunk buffer $trunk_master_name not found"
}
set ::trunk_count 0

proc trunk_um {value} {
  return [expr {$value / double($::trunk_dbu)}]
}

# One trunk buffer at (x, y) um, driven from net; returns its output net
proc trunk_buffer {x y net} {
  set block [ord::get_db_block]
  set name [format "clk_trunk_buf_%02d" $::trunk_count]
  set inst [odb::dbInst_create $block $::trunk_master $name]
  set out [odb::dbNet_create $block [format "clk_trunk_%02d" $::trunk_count]]
  $out setSigType CLOCK
  incr ::trunk_count
  $inst setLocation [expr {int($x * $::trunk_dbu)}] [expr {int($y * $::trunk_dbu)}]
  $inst setPlacementStatus PLACED
  $inst setSourceType TIMING
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $out
  return $out
}

# Buffers from x0 to x1 at height y, evenly spaced at most one step apart,
# the last one at x1; returns the net at x1
proc trunk_chain {x0 x1 y net} {
  set length [expr {abs($x1 - $x0)}]
  set stages [expr {max(1, int(ceil($length / $::trunk_step)))}]
  for {set i 1} {$i <= $stages} {incr i} {
    set net [trunk_buffer [expr {$x0 + ($x1 - $x0) * $i / double($stages)}] $y $net]
  }
  return $net
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# --------------------------------------------------------------------------
# Partition clock pins and the port
# --------------------------------------------------------------------------

set core_net [[$block findBTerm core_clk] getNet]
set pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm core_clk]
  set box [$iterm getBBox]
  lappend pins [list $iterm [trunk_um [expr {([$box xMin] + [$box xMax]) / 2}]] \
                  [trunk_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
if {[llength $pins] != 8} {
  utl::error FLW 961 "expected eight partition clock pins, found [llength $pins]"
}
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set port_x [trunk_um [$port_box xMax]]
set port_y [trunk_um [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]

# Columns are the pins' x positions, north and south pin of a column
# sharing one; the spine's centre line lies halfway between the rows.
set spine_y [mean [lmap pin $pins {lindex $pin 2}]]
set columns [lsort -real -unique [lmap pin $pins {format %.3f [lindex $pin 1]}]]
if {[llength $columns] != 4} {
  utl::error FLW 962 "expected four pin columns, found [llength $columns]: $columns"
}
set centre_x [mean $columns]
set west [lrange $columns 0 1]
set east [lrange $columns 2 3]

# --------------------------------------------------------------------------
# Top registers onto their tap
# --------------------------------------------------------------------------

set top_sinks {}
foreach iterm [$core_net getITerms] {
  if {![[[$iterm getInst] getMaster] isBlock]} {
    lappend top_sinks $iterm
  }
}
foreach pin $pins {
  [lindex $pin 0] disconnect
}
foreach iterm $top_sinks {
  $iterm disconnect
}
set tap_net [trunk_buffer [expr {$port_x + 1.0}] $port_y $core_net]
$tap_net rename clk_top_tap
foreach iterm $top_sinks {
  $iterm connect $tap_net
}

# --------------------------------------------------------------------------
# Trunk
# --------------------------------------------------------------------------

set net [trunk_buffer [expr {$port_x + 2.0}] $port_y $core_net]
set net [trunk_chain [expr {$port_x + 2.0}] $centre_x $spine_y $net]
foreach half [list $west $east] {
  set quarter_x [mean $half]
  set quarter_net [trunk_chain $centre_x $quarter_x $spine_y $net]
  foreach column $half {
    set column_net [trunk_chain $quarter_x $column $spine_y $quarter_net]
    foreach pin $pins {
      if {abs([lindex $pin 1] - $column) < 0.01} {
        [lindex $pin 0] connect $column_net
      }
    }
  }
}
puts [format "top_clock_trunk: %d buffers (%s, step %.0f um), spine line at %.1f um, columns %s" \
        $::trunk_count $trunk_master_name $::trunk_step $spine_y $columns]

# Trunk wires at double spacing, which lowers their coupling on the long
# runs along the spine and to the partition pins. Not at double width:
# M4 to M7 carry the rectangle-only rule (LEF58_RECTONLY), and a wide
# wire joined to a default via or wire makes an L-shaped polygon. Run T9
# began detailed routing with 984 such markers on M5 and still had 69
# after 20 iterations and 97 minutes (runs/rrs_top_route.rst, section 9).
if {[info exists ::env(TOP_TRUNK_NDR)] && $::env(TOP_TRUNK_NDR)} {
  create_ndr -name clock_trunk -spacing {M5:M7 *2}
  set trunk_nets [list [$core_net getName]]
  foreach net [$block getNets] {
    if {[string match clk_trunk_* [$net getName]]} {
      lappend trunk_nets [$net getName]
    }
  }
  foreach name $trunk_nets {
    assign_ndr -ndr clock_trunk -net $name
  }
  puts "top_clock_trunk: [llength $trunk_nets] trunk nets at double spacing"
}

# --------------------------------------------------------------------------
# Nets for the tree builder
# --------------------------------------------------------------------------

# The tap net and every net behind a clock gate below it
proc gated_nets {net} {
  set nets [list [$net getName]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend nets {*}[gated_nets [[$inst findITerm GCLK] getNet]]
    }
  }
  return $nets
}
set ::top_tree_nets [gated_nets $tap_net]
puts "top_clock_trunk: tree nets $::top_tree_nets"
# The tree builder splits the names at blanks and looks each up in the
# database as written there, so they go in as one plain string.
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [join $::top_tree_nets " "]]]

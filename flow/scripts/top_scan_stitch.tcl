# ==========================================================================
# top_scan_stitch.tcl -- top's own scan chains 32 to 35
# ==========================================================================

# The top's own flops all run on core_clk and sit in the spine. Flops
# behind one clock gate follow each other, so that a chain changes between
# branches of the clock tree only a few dozen times and the shift paths
# need little hold repair. Within a gate's group the chain runs east
# through its northern half and back west through its southern half. SDFH
# has only QN, so every stage inverts.

set block [ord::get_db_block]
set first_chain  32
set chain_count  4
set column_width 3000

# --------------------------------------------------------------------------
# Scan flops of the top
# --------------------------------------------------------------------------

proc clock_root {net} {
  global root_of
  set key [$net getName]
  if {[info exists root_of($key)]} {
    return $root_of($key)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    set root [$bterm getName]
  }
  if {$root eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
      set upstream [$inst findITerm $input]
      if {$upstream ne "NULL" && [$upstream getNet] ne "NULL"} {
        set root [clock_root [$upstream getNet]]
      }
    }
  }
  set root_of($key) $root
  return $root
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root ne "core_clk"} {
    utl::error FLW 931 "top scan flop [$inst getName] is not on core_clk ($root)"
  }
  lassign [$inst getLocation] x y
  lappend flops [list [$inst getName] $x $y [[[$inst findITerm CLK] getNet] getName]]
}
if {[llength $flops] == 0} {
  utl::error FLW 932 "no scan flops found in the top"
}

# --------------------------------------------------------------------------
# Order within a group
# --------------------------------------------------------------------------

# East through the northern half and west through the southern half, in
# columns of 3 um that alternate direction.
proc u_turn {flops column_width} {
  set flops [lsort -integer -decreasing -index 2 $flops]
  set half  [expr {[llength $flops] / 2}]
  set order {}
  foreach part [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]] \
          direction {east west} {
    set columns [dict create]
    foreach flop $part {
      dict lappend columns [expr {[lindex $flop 1] / $column_width}] $flop
    }
    set keys [lsort -integer [dict keys $columns]]
    if {$direction eq "west"} {
      set keys [lreverse $keys]
    }
    set southward 1
    foreach key $keys {
      set column [lsort -integer -decreasing -index 2 [dict get $columns $key]]
      if {!$southward} {
        set column [lreverse $column]
      }
      lappend order {*}$column
      set southward [expr {!$southward}]
    }
  }
  return $order
}

# --------------------------------------------------------------------------
# Chains
# --------------------------------------------------------------------------

# Groups of one clock net, west to east by their centre, then cut into
# chains of equal length
set groups [dict create]
foreach flop $flops {
  dict lappend groups [lindex $flop 3] $flop
}
set centres {}
dict for {net members} $groups {
  set sum 0
  foreach flop $members {
    incr sum [lindex $flop 1]
  }
  lappend centres [list $net [expr {$sum / [llength $members]}]]
}
set ordered {}
foreach entry [lsort -integer -index 1 $centres] {
  lappend ordered {*}[u_turn [dict get $groups [lindex $entry 0]] $column_width]
}
set chain_size [expr {int(ceil([llength $ordered] / double($chain_count)))}]

# The constant that drove scan_out in the RTL goes with the port, together
# with any tie cell or buffer that is left driving nothing.
proc drop_dead_driver {net} {
  if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 0} {
    return
  }
  set iterm [lindex [$net getITerms] 0]
  set inst  [$iterm getInst]
  set master_name [[$inst getMaster] getName]
  if {![string match TIE* $master_name] && ![string match BUF* $master_name]} {
    return
  }
  set upstream {}
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      lappend upstream [$input getNet]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach upstream_net $upstream {
    drop_dead_driver $upstream_net
  }
}

# The flow buffers the ports before global placement, when these chains
# are not yet joined, so their ports get the same buffer here. It stands
# at the core edge next to its pin until detailed placement.
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set core_west   [[$block getCoreArea] xMin]

proc add_port_buffer {block master port core_west} {
  set port_name [$port getName]
  set name [string map {[ _ ] {}} $port_name]_buffer
  set inst [odb::dbInst_create $block $master $name]
  set outer_net [$port getNet]
  set inner_net [odb::dbNet_create $block ${name}_net]
  if {[$port getIoType] eq "INPUT"} {
    foreach iterm [$outer_net getITerms] {
      $iterm disconnect
      $iterm connect $inner_net
    }
    [$inst findITerm A] connect $outer_net
    [$inst findITerm Y] connect $inner_net
  } else {
    $port disconnect
    $port connect $inner_net
    [$inst findITerm A] connect $outer_net
    [$inst findITerm Y] connect $inner_net
  }
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  $inst setLocation $core_west [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  $inst setPlacementStatus PLACED
}

for {set index 0} {$index < $chain_count} {incr index} {
  set chain [expr {$first_chain + $index}]
  set members [lrange $ordered [expr {$index * $chain_size}] [expr {($index + 1) * $chain_size - 1}]]
  set names   [lmap flop $members {lindex $flop 0}]

  # A chain never ends on the first stage of a synchronizer, whose output
  # would then leave the top unsynchronized.
  set last [lindex [lsearch -all -not -glob $names *stage1*] end]
  set names [concat [lreplace $names $last $last] [list [lindex $names $last]]]

  set input_port [$block findBTerm "scan_in\[$chain\]"]
  set previous [$input_port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input_port connect $previous
  }
  foreach name $names {
    set inst [$block findInst $name]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  set output_port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$output_port getNet]
  if {$old_net ne "NULL"} {
    $output_port disconnect
    drop_dead_driver $old_net
  }
  $output_port connect $previous

  add_port_buffer $block $port_buffer $input_port $core_west
  add_port_buffer $block $port_buffer $output_port $core_west
  puts "Scan chain $chain: [llength $names] flops, last [lindex $names end]"
}

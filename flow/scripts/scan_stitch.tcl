# ==========================================================================
# scan_stitch.tcl -- scan chains by location after global placement
# ==========================================================================

# Chains 0 to 2 take the core_clk flops and chain 3 the chan_clk flops.
# Each core chain owns one vertical band of the partition, runs north on
# the west half of its band and back south on the east half, so that it
# starts and ends near its pins on the south edge. SDFH has only QN, so
# every stage inverts.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# --------------------------------------------------------------------------
# Clock domain of each scan flop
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

set core_flops {}
set chan_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set root [clock_root $clock_net]
  lassign [$inst getLocation] x y
  set entry [list [$inst getName] $x $y [$clock_net getName]]
  switch -- $root {
    core_clk { lappend core_flops $entry }
    chan_clk { lappend chan_flops $entry }
    default  { utl::error FLW 904 "scan flop [$inst getName] has no clock root ($root)" }
  }
}

# --------------------------------------------------------------------------
# Order within a band
# --------------------------------------------------------------------------

# North through the west half, south through the east half. Flops on one
# clock net stay together, groups in order of their mean height, and each
# group runs in rows of 2.7 um that alternate direction. A hop between two
# gated branches of the tree meets their skew, which costs hold buffers.
proc rows_of {flops direction} {
  set rows [dict create]
  foreach flop $flops {
    dict lappend rows [expr {int([lindex $flop 2] / 2700)}] $flop
  }
  set keys [lsort -integer [dict keys $rows]]
  if {$direction eq "south"} {
    set keys [lreverse $keys]
  }
  set order {}
  set eastward 1
  foreach key $keys {
    set row [lsort -real -index 1 [dict get $rows $key]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set eastward [expr {!$eastward}]
  }
  return $order
}

proc serpentine {flops} {
  set flops [lsort -real -index 1 $flops]
  set half  [expr {[llength $flops] / 2}]
  set order {}
  foreach part [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]] \
          direction {north south} {
    set groups [dict create]
    foreach flop $part {
      dict lappend groups [lindex $flop 3] $flop
    }
    set heights {}
    dict for {net members} $groups {
      set total 0.0
      foreach member $members {
        set total [expr {$total + [lindex $member 2]}]
      }
      lappend heights [list $net [expr {$total / [llength $members]}]]
    }
    set heights [lsort -real -index 1 $heights]
    if {$direction eq "south"} {
      set heights [lreverse $heights]
    }
    foreach entry $heights {
      lappend order {*}[rows_of [dict get $groups [lindex $entry 0]] $direction]
    }
  }
  return $order
}

# --------------------------------------------------------------------------
# Chains
# --------------------------------------------------------------------------

set core_flops [lsort -real -index 1 $core_flops]
set band_size  [expr {int(ceil([llength $core_flops] / 3.0))}]
set chains {}
for {set chain 0} {$chain < 3} {incr chain} {
  set band [lrange $core_flops [expr {$chain * $band_size}] [expr {($chain + 1) * $band_size - 1}]]
  lappend chains [serpentine $band]
}
lappend chains [serpentine $chan_flops]

proc drop_tie {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
}

for {set chain 0} {$chain < 4} {incr chain} {
  set names [lmap flop [lindex $chains $chain] {lindex $flop 0}]

  # A chain never ends on the first stage of a synchronizer, whose output
  # would then leave the partition unsynchronized.
  set last [lindex [lsearch -all -not -glob $names *stage1*] end]
  set names [concat [lreplace $names $last $last] [list [lindex $names $last]]]

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    [$block findBTerm "scan_in\[$chain\]"] connect $previous
  }
  foreach name $names {
    set inst [$block findInst $name]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  set port    [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$port getNet]
  if {$old_net ne "NULL"} {
    drop_tie $old_net
    $port disconnect
    if {[llength [$old_net getITerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }
  $port connect $previous
  puts "Scan chain $chain: [llength $names] flops"
}

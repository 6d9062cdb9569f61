# ==========================================================================
# top_floorplan.tcl -- partitions around the spine, top pins
# ==========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

if {![info exists ::top_slots]} {
  utl::error FLW 921 "partition slots are missing; top_outline.tcl must run as PRE_FLOORPLAN_TCL"
}
set spine_middle [expr {([dict get $::top_slots spine_bottom] + [dict get $::top_slots spine_top]) / 2.0}]

# --------------------------------------------------------------------------
# Partitions
# --------------------------------------------------------------------------

# Each partition is found by the channel clock that reaches its chan_clk
# pin. Channels 0 to 3 form the north row (R0) and 4 to 7 the south row
# (MX), west to east, so that every spine pin faces the spine.
set partitions [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne [dict get $::top_slots master]} {
    continue
  }
  set clock_net [[$inst findITerm chan_clk] getNet]
  set channel ""
  foreach bterm [$clock_net getBTerms] {
    regexp {^ch([0-7])_clk$} [$bterm getName] -> channel
  }
  if {$channel eq ""} {
    utl::error FLW 922 "[$inst getName]: chan_clk is not driven by a channel clock port"
  }
  dict set partitions $channel $inst
}
if {[dict size $partitions] != 8} {
  utl::error FLW 923 "expected eight partitions, found [dict size $partitions]"
}

foreach channel [lsort -integer [dict keys $partitions]] {
  set inst [dict get $partitions $channel]
  set x [expr {[dict get $::top_slots west] + ($channel % 4) * [dict get $::top_slots pitch]}]
  if {$channel < 4} {
    set y [dict get $::top_slots north_y]
    set orientation R0
  } else {
    set y [dict get $::top_slots south_y]
    set orientation MX
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# --------------------------------------------------------------------------
# Channel pins
# --------------------------------------------------------------------------

# A channel's pins lie on the die edge beyond its partition, each on the
# M5 track of the partition pin that it drives or is driven by, so that the
# port buffer and both wires stand in one vertical line across the strip.
# M4 and M5 tracks share the offset and pitch.
set track_offset 0.012
set track_pitch  0.048
set pin_length   0.384

proc free_track {used_name x offset pitch} {
  upvar 1 $used_name used
  set track [expr {round(($x - $offset) / $pitch)}]
  set step 1
  while {[info exists used($track)]} {
    set track [expr {$track + $step}]
    set step [expr {$step > 0 ? -$step - 1 : -$step + 1}]
  }
  set used($track) 1
  return [expr {$offset + $track * $pitch}]
}

foreach channel [lsort -integer [dict keys $partitions]] {
  set inst [dict get $partitions $channel]
  array unset used
  if {$channel < 4} {
    set edge_y [expr {$die_height - $pin_length / 2}]
  } else {
    set edge_y [expr {$pin_length / 2}]
  }

  foreach bterm [$block getBTerms] {
    if {![string match "ch${channel}_*" [$bterm getName]]} {
      continue
    }
    set target ""
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm getInst] eq $inst} {
        set target $iterm
      }
    }
    if {$target eq ""} {
      utl::error FLW 924 "[$bterm getName] does not reach [$inst getName] directly"
    }
    set box [$target getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set x [free_track used $x $track_offset $track_pitch]
    place_pin -pin_name [$bterm getName] -layer M5 -location [list $x $edge_y] \
      -pin_size [list 0.024 $pin_length] -force_to_die_boundary
  }
}

# --------------------------------------------------------------------------
# Spine pins
# --------------------------------------------------------------------------

# Spine pins sit on M4 tracks, six tracks apart, counted in slots from the
# spine centre line.
set spine_slots {}

# West end: the core clock on the centre line, then upward the core reset,
# the scan controls, the top's own chains 32 to 35 and the north row's
# chains 0 to 15.
lappend spine_slots {core_clk west 0} {core_rst_n west 1} {scan_en west 2} {test_mode west 3}
set slot 4
foreach chain {32 33 34 35 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
  lappend spine_slots [list "scan_in\[$chain\]" west $slot]
  lappend spine_slots [list "scan_out\[$chain\]" west [expr {$slot + 1}]]
  incr slot 2
}

# Below the centre line, 66 slots stay free for the descriptor pins of the
# ECO revision, then come the south row's chains 16 to 31.
set eco_window 66
set slot [expr {-1 - $eco_window}]
foreach chain {16 17 18 19 20 21 22 23 24 25 26 27 28 29 30 31} {
  lappend spine_slots [list "scan_in\[$chain\]" west $slot]
  lappend spine_slots [list "scan_out\[$chain\]" west [expr {$slot - 1}]]
  incr slot -2
}

# East end: the descriptor port, centred on the spine
set desc_pins [list desc_valid desc_ready]
for {set bit 0} {$bit < 64} {incr bit} {
  lappend desc_pins "desc_data\[$bit\]"
}
set slot [expr {-[llength $desc_pins] / 2}]
foreach name $desc_pins {
  lappend spine_slots [list $name east $slot]
  incr slot
}

set slot_pitch   [expr {6 * $track_pitch}]
set centre_track [expr {round(($spine_middle - $track_offset) / $track_pitch)}]

foreach entry $spine_slots {
  lassign $entry name edge slot
  set y [expr {$track_offset + $centre_track * $track_pitch + $slot * $slot_pitch}]
  set x [expr {$edge eq "west" ? $pin_length / 2 : $die_width - $pin_length / 2}]
  place_pin -pin_name $name -layer M4 -location [list $x $y] \
    -pin_size [list $pin_length 0.024] -force_to_die_boundary
}

# --------------------------------------------------------------------------
# Descriptor ingress
# --------------------------------------------------------------------------

# The descriptor ingress register is held to a 20 um wide region on the
# spine centre, so that the pins at either end of the spine, east in this
# revision and west in the ECO revision, reach it in one cycle. Left to
# itself, the placer pulls it to the east pins.
set ingress_width 20.0
set die_middle [expr {$die_width / 2}]
set region [odb::dbRegion_create $block desc_ingress]
odb::dbBox_create $region \
  [expr {round(($die_middle - $ingress_width / 2) * $dbu)}] \
  [expr {round([dict get $::top_slots spine_bottom] * $dbu)}] \
  [expr {round(($die_middle + $ingress_width / 2) * $dbu)}] \
  [expr {round([dict get $::top_slots spine_top] * $dbu)}]
set group [odb::dbGroup_create $region desc_ingress]

set ingress_cells 0
foreach inst [$block getInsts] {
  if {[string match "u_desc_dist/u_ingress/*" [$inst getName]]} {
    $group addInst $inst
    incr ingress_cells
  }
}
if {$ingress_cells == 0} {
  utl::error FLW 926 "no cells of the descriptor ingress register (u_desc_dist/u_ingress) found"
}
puts "Floorplan: $ingress_cells ingress cells held to the spine centre"

# --------------------------------------------------------------------------
# Check
# --------------------------------------------------------------------------

set unplaced {}
foreach bterm [$block getBTerms] {
  set placed 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} {
      set placed 1
    }
  }
  if {!$placed} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 925 "pins left unplaced: [lrange $unplaced 0 9]"
}

# ==========================================================================
# chan_pins.tcl -- partition pins by interface side
# ==========================================================================

# Drawn as placed in the north row. The south edge faces the spine and
# holds the crossbar, descriptor, clock, reset and scan pins. The north
# edge faces the channel and holds the command and completion pins. The
# clock pins sit at the middle of their edges.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]

proc ports_like {block patterns} {
  set found {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
        break
      }
    }
  }
  return $found
}

proc edge_span {edge from to} {
  return [format "%s:%.2f-%.2f" $edge $from $to]
}

# --------------------------------------------------------------------------
# South edge, west to east
# --------------------------------------------------------------------------

# Bank requests in and responses out lie west of the clock, queue traffic
# east of it. The spans follow the pin counts (172, 15 and 238).
set south_left  8.0
set south_right [expr {$die_width - 8.0}]
set south_width [expr {$south_right - $south_left}]
set bank_end    [expr {$south_left + $south_width * 0.40}]
set centre_end  [expr {$south_left + $south_width * 0.46}]

set_io_pin_constraint -region [edge_span bottom $south_left $bank_end] \
  -pin_names [ports_like $block {xreq_rx_* xrsp_tx_*}]
set_io_pin_constraint -region [edge_span bottom $bank_end $centre_end] \
  -pin_names [ports_like $block {core_clk core_rst_n part_id* scan_* test_mode}]
set_io_pin_constraint -region [edge_span bottom $centre_end $south_right] \
  -pin_names [ports_like $block {dsc_* xreq_tx_* xrsp_rx_*}]

# --------------------------------------------------------------------------
# North edge, west to east
# --------------------------------------------------------------------------

set north_left  8.0
set north_right [expr {$die_width - 8.0}]
set north_width [expr {$north_right - $north_left}]
set command_end [expr {$north_left + $north_width * 0.52}]
set clock_end   [expr {$north_left + $north_width * 0.58}]

set_io_pin_constraint -region [edge_span top $north_left $command_end] \
  -pin_names [ports_like $block {cmd_*}]
set_io_pin_constraint -region [edge_span top $command_end $clock_end] \
  -pin_names [ports_like $block {chan_clk chan_rst_n}]
set_io_pin_constraint -region [edge_span top $clock_end $north_right] \
  -pin_names [ports_like $block {cpl_*}]

# ==========================================================================
# scan_swap.tcl -- scan and test enables onto their nets
# ==========================================================================

# Synthesis leaves SE of every scan flop and of every inferred clock gate
# on a tie-low cell. Both join scan_en, so that every gate passes the clock
# in shift mode. An inferred gate holds the enable of its flops, which the
# RTL keeps in the data path, so test mode alone must not open it. The tie
# cells go with them.

set block [ord::get_db_block]

proc tie_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc move_to_net {iterm net} {
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  set tie [tie_driver $old_net]
  if {$tie ne "" && [llength [$old_net getITerms]] == 1} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $old_net
  }
}

# --------------------------------------------------------------------------
# Enables
# --------------------------------------------------------------------------

set scan_enable [$block findNet scan_en]
set scan_flops  {}
set gates       {}
set test_enable ""
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDFH* $master_name]} {
    lappend scan_flops $inst
  } elseif {[string match ICG* $master_name]} {
    set net [[$inst findITerm SE] getNet]
    if {[tie_driver $net] ne ""} {
      lappend gates $inst
    } elseif {$test_enable eq ""} {
      set test_enable $net
    }
  }
}
if {$scan_enable eq "NULL" || $test_enable eq ""} {
  utl::error FLW 902 "scan_en or the test enable of the coarse clock gates is missing"
}

# --------------------------------------------------------------------------
# Reconnection
# --------------------------------------------------------------------------

foreach inst $scan_flops {
  set iterm [$inst findITerm SE]
  if {[tie_driver [$iterm getNet]] ne ""} {
    move_to_net $iterm $scan_enable
  }
}
foreach inst $gates {
  move_to_net [$inst findITerm SE] $scan_enable
}

puts "Scan: [llength $scan_flops] scan flops and [llength $gates] inferred clock gates on scan_en"

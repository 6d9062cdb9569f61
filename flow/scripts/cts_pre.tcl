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

# ==========================================================================
# clock_gate_legalize.tcl -- coarse clock gates free for legalization
# ==========================================================================

foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [string match *u_icg [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}

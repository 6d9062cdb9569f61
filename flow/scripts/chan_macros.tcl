# ==========================================================================
# chan_macros.tcl -- estimate bank SRAMs against the west and east edges
# ==========================================================================

# Drawn as placed in the north row, so the south edge faces the spine.
# Bank 0 stands on the west edge and bank 1 on the east edge, each with
# its 256x64 nearest the spine and its 256x128 above it. The SRAM pins lie
# on the left edge of the view, so the west column is mirrored to face
# them to the centre.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_left   [expr {[$core xMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

set offset_srams [macros_of $block fakeram_256x64]
set count_srams  [macros_of $block fakeram_256x128]
if {[llength $offset_srams] != 2 || [llength $count_srams] != 2} {
  utl::error FLW 901 "expected two fakeram_256x64 and two fakeram_256x128, found\
    [llength $offset_srams] and [llength $count_srams]"
}

set offset_height [expr {[[[$block findInst [lindex $offset_srams 0]] getMaster] getHeight] / double($dbu)}]
set sram_width    [expr {[[[$block findInst [lindex $offset_srams 0]] getMaster] getWidth] / double($dbu)}]

# --------------------------------------------------------------------------
# Bank 0, west edge
# --------------------------------------------------------------------------

# The 256x128 stands four rows above the 256x64. Its rd_out[0] pin lies
# 48 nm above its lower edge, and with the two abutted every route to it
# broke the M4 spacing to the obstruction of the SRAM below.
set column_gap 1.08

place_macro -macro_name [lindex $offset_srams 0] \
  -location [list $core_left $core_bottom] -orientation MY
place_macro -macro_name [lindex $count_srams 0] \
  -location [list $core_left [expr {$core_bottom + $offset_height + $column_gap}]] -orientation MY

# --------------------------------------------------------------------------
# Bank 1, east edge
# --------------------------------------------------------------------------

# On the site grid, less than one site from the core edge
set east_x [expr {floor(($core_right - $sram_width) / 0.054) * 0.054}]
place_macro -macro_name [lindex $offset_srams 1] \
  -location [list $east_x $core_bottom] -orientation R0
place_macro -macro_name [lindex $count_srams 1] \
  -location [list $east_x [expr {$core_bottom + $offset_height + $column_gap}]] -orientation R0

foreach name [concat $offset_srams $count_srams] {
  [$block findInst $name] setPlacementStatus FIRM
}

# ==========================================================================
# top_pdn.tcl -- top power grid joining the partitions on M7
# ==========================================================================

# --------------------------------------------------------------------------
# Supplies
# --------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Strap pitch
# --------------------------------------------------------------------------

# The top's rows in a channel between two partitions are about 8 um wide,
# so the M7 straps are spaced to put one VDD and VSS pair on the centre
# line of every channel. Their pitch divides the partition pitch and is
# near 10.8 um.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set partition_cells {}
set rows [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master getName] ni $partition_cells} {
    lappend partition_cells [$master getName]
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}

set row [lsort -integer -index 0 [dict get $rows [lindex [dict keys $rows] 0]]]
lassign [lindex $row 0] first_left first_right
lassign [lindex $row 1] second_left second_right

set partition_pitch [expr {($second_left - $first_left) / double($dbu)}]
set channel_centre  [expr {($first_right + $second_left) / 2.0 / $dbu}]
set core_left       [expr {[[$block getCoreArea] xMin] / double($dbu)}]

set strap_width   0.544
set strap_spacing 0.512
set strap_pitch   [expr {round($partition_pitch / round($partition_pitch / 10.8) / 0.004) * 0.004}]
set vdd_left      [expr {$channel_centre - $strap_spacing / 2 - $strap_width}]
set strap_offset  [expr {fmod($vdd_left - $core_left, $strap_pitch)}]

puts [format "Grid: M7 pairs every %.3f um, one on each channel centre line at %.3f um" \
        $strap_pitch $channel_centre]

# --------------------------------------------------------------------------
# Top grid
# --------------------------------------------------------------------------

# Rails follow the top's own rows in the spine, the channels and the edge
# strips. M7 straps cross the whole die and are the top's supply pins.
define_pdn_grid -name top -voltage_domains CORE -pins M7

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset -extend_to_boundary

# The rail-to-strap stacks end in V6 cuts across the strap width, which
# pdngen sets 34 nm apart. The kit's rules want 45 nm, so the cut pitch
# is given here as below.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.078 0.078}

# --------------------------------------------------------------------------
# Partitions
# --------------------------------------------------------------------------

# Each partition brings its supply pins on its M6 straps, and the M7
# straps join them where they cross, with the V6 cut pitch given.
define_pdn_grid -name partitions -macro -cells $partition_cells -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

# ==========================================================================
# pdn_chan.tcl -- partition power grid, rails to M6 pins
# ==========================================================================

# ==========================================================================
# Supplies
# ==========================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDPE$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDCE$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSSE$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ==========================================================================
# Standard-cell grid
# ==========================================================================

# Rails on M1 and M2 under every row, straps on M5 and M6 every 5.4 um.
# The top level joins the M6 straps from its own M7 straps, so they are
# the partition's supply pins.
define_pdn_grid -name core_grid -voltage_domains CORE -pins M6

add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}

# ==========================================================================
# SRAM grid
# ==========================================================================

# The SRAM supply pins are horizontal M4 bars across the whole macro.
# Vertical M5 straps at twice the core density cross them and rise to the
# M6 straps. The 256x128 draws 3.5 mW from 84 um of height.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro \
  -cells {fakeram_256x64 fakeram_256x128} -halo {1.0 1.0 1.0 1.0}

add_pdn_stripe -grid sram_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0

add_pdn_connect -grid sram_grid -layers {M4 M5}
add_pdn_connect -grid sram_grid -layers {M5 M6}

# ============================================================================
# pdn.tcl : ekf_tile power grid, M1 rails and M5, M6 straps
# ============================================================================

# ============================================================================
# Supplies
# ============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Grid
# ============================================================================

# The M6 straps are the tile's supply pins, which the top joins from M7.
define_pdn_grid -name tile -voltage_domains CORE -pins M6

# The M1 rails are doubled on M2, which carries the vias up to M5.
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins

add_pdn_stripe -grid tile -layer M5 -width 0.12  -spacing 0.072 \
  -pitch $::env(TILE_M5_STRAP_PITCH) -offset $::env(TILE_STRAP_OFFSET)
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 \
  -pitch $::env(TILE_M6_STRAP_PITCH) -offset $::env(TILE_STRAP_OFFSET)

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}

# ============================================================================
# pdn.tcl : norris_ekf power grid from M1 rails to an M9 mesh
# ============================================================================

# ============================================================================
# Supplies
# ============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Tile link tracks
# ============================================================================

source $::env(PROJECT_ROOT)/flow/top/link_keepouts.tcl

# ============================================================================
# Core grid
# ============================================================================

define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins

add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 \
  -pitch $::env(TOP_M5_STRAP_PITCH) -offset $::env(TOP_STRAP_OFFSET)
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 \
  -pitch $::env(TOP_M6_STRAP_PITCH) -offset $::env(TOP_STRAP_OFFSET)

# M7 runs over the tiles as well, where it joins their M6 supply pins.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 \
  -pitch $::env(TOP_M7_STRAP_PITCH) -offset $::env(TOP_STRAP_OFFSET)

# Each M8 pair straddles y = 25 + 50k um, where the drop analysis feeds M9, so that
# every feed point sits on an M8-M9 via array instead of a length of M9.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.4 \
  -pitch $::env(TOP_MESH_PITCH) -offset 2.92
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.4 \
  -pitch $::env(TOP_MESH_PITCH) -offset 2.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# pdngen's default via arrays break the deck's cut spacing above M6.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Tiles
# ============================================================================

define_pdn_grid -name tiles -voltage_domains CORE -macro -cells ekf_tile -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}

# ============================================================================
# SRAMs
# ============================================================================

# The SRAMs' supply pins are M4 bars across their width. Each SRAM gets its own M5, M6
# and M7 straps and a via stack to every M8 strap above it, so that its current reaches
# the mesh over its own area. The core grid stops at the halo on these layers. The straps
# stay inside the macro, clear of the pin strips, and the M7 pairs keep 1.5 um from both
# edges of every macro width (a multiple of 4.18 um).
define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells {fakeregfile_128x64 fakeram_256x64 fakeram7_256x32} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid memories -layer M5 -width 0.12  -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid memories -layer M6 -width 0.288 -spacing 0.096 -pitch 4.05 -offset 1.0
add_pdn_stripe -grid memories -layer M7 -width 0.544 -spacing 0.096 -pitch 4.18 -offset 1.77

add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid memories -layers {M7 M8}

# ============================================================================
# place.tcl : norris_ekf scan chains through the top and the tiles
# ============================================================================

source $::env(PROJECT_ROOT)/flow/common/scan.tcl

scan_stitch_top $::env(SCAN_CHAINS)

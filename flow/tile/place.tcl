# ============================================================================
# place.tcl : ekf_tile scan chains stitched by placement
# ============================================================================

source $::env(PROJECT_ROOT)/flow/common/scan.tcl

scan_stitch $::env(SCAN_CHAINS)

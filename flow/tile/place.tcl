# ============================================================================
# place.tcl : ekf_tile scan chains and timing repair after global placement
# ============================================================================

source $::env(PROJECT_ROOT)/flow/common/scan.tcl

scan_stitch $::env(SCAN_CHAINS)

# Setup repair on the placed netlist, ahead of legalisation. The stock flow repairs
# setup only after the clock tree, and the multipliers' stages, each near the
# period, left 877 endpoints failing at placement without it (run 015).
estimate_parasitics -placement
repair_timing -setup -max_passes 5

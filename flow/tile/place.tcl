# ============================================================================
# place.tcl : ekf_tile scan chains and timing repair after global placement
# ============================================================================

source $::env(PROJECT_ROOT)/flow/common/scan.tcl

# The density screen of floorplan.tcl served the global placer only: the detailed
# placer takes any blockage as hard and would empty the window.
set screens 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] < 100.0} {
    odb::dbBlockage_destroy $blockage
    incr screens
  }
}
utl::info FLW 916 "Placement: $screens density screens removed after global placement."

scan_stitch $::env(SCAN_CHAINS)

# Setup repair on the placed netlist, ahead of legalisation. The stock flow repairs
# setup only after the clock tree, and the multipliers' stages, each near the
# period, left 877 endpoints failing at placement without it (run 015).
estimate_parasitics -placement
repair_timing -setup -max_passes 5

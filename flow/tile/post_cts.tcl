# ============================================================================
# post_cts.tcl : ekf_tile port budgets on the built tree, then repair
# ============================================================================

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
source $::env(PROJECT_ROOT)/flow/tile/regions.tcl
detailed_placement
check_placement -verbose

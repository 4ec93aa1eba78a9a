# ============================================================================
# eco_reroute.tcl : every signal net of the fixed top routed again
# ============================================================================

# The fix stage's own fallback (eco_fix.tcl), run on its written database: it removes
# the fill, the wires of every net but the supplies, and routes them all again on their
# global routes. It serves a fix stage that wrote a database with router violations left,
# as run 056's did (461, after a fix stage without this fallback), so that the func and
# shift sessions need not run again.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
read_db $::env(RESULTS_DIR)/5_route.odb
set block [ord::get_db_block]
source $::env(PROJECT_ROOT)/flow/common/eco.tcl

remove_fillers
set rerouted [eco_destroy_signal_wires $block]
utl::info FLW 1036 "ECO reroute: the wires of $rerouted nets removed; every signal net is routed again."
detailed_route -output_drc $::env(REPORTS_DIR)/5_reroute_drc.rpt -droute_end_iter 64 -verbose 1
utl::info FLW 1037 "ECO reroute: [drt::detailed_route_num_drvs] violations after the route."
filler_placement $::env(FILL_CELLS)
check_placement
utl::info FLW 1038 "ECO reroute: [rename_clashing_nets $block] nets renamed apart from the instances and ports of their names."
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

# ============================================================================
# net_names.tcl : routed top's nets renamed apart from instances
# ============================================================================

# A plain database session: renamed under a live timer, the clock network crashed (run 036).
read_db $::env(RESULTS_DIR)/5_route.odb
set block [ord::get_db_block]

source $::env(PROJECT_ROOT)/flow/common/eco.tcl
utl::info FLW 966 "Net names: [rename_clashing_nets $block] nets renamed apart from the instances and ports of their names."

write_db $::env(RESULTS_DIR)/5_route.odb

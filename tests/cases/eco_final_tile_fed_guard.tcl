# ============================================================================
# eco_final_tile_fed_guard.tcl : the ECO stages' tile-fed name guard on a bad name
# ============================================================================

# Run in the top's flow session, which must stop with FLW-1053:
#   make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/top/config.mk WORK_HOME=$PWD/build/norris_ekf \
#     TILE_VIEWS=$PWD/build/ekf_tile/views/base run RUN_SCRIPT=$PWD/tests/cases/eco_final_tile_fed_guard.tcl \
#     TEST_DB=$PWD/build/norris_ekf/final.odb
# One of the two names keeps the database's escapes, as the names did before the fix.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TEST_DB)
source $::env(PROJECT_ROOT)/flow/top/eco_mend.tcl
proc tile_fed_register_clock_pins {} {
  return [list {u_collector.entry\[1\]\[96\]$_DFFE_PP_/CLK} {u_collector.entry[1][288]$_DFFE_PP_/CLK}]
}

eco_tile_fed_hold_uncertainty 30
puts "eco_final_tile_fed_guard: the guard passed a name that matches nothing"
exit 1

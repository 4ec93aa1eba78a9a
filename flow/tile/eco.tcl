# ============================================================================
# eco.tcl : ekf_tile setup and slew repair on the routed tile
# ============================================================================

# Run 039's routed tile misses setup by about 100 ps on the engine's operand selects,
# whose high-fanout nets the density screen at the tile's centre made long. The routed
# database is repaired with sign-off's extraction of it, and only the nets that the
# repair touches are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

# Placement of every cell and pins of every net, before any change
source $::env(PROJECT_ROOT)/flow/common/eco.tcl
eco_snapshot place_before pins_before

remove_fillers
global_route -start_incremental

read_sdc $::env(RESULTS_DIR)/5_route.sdc
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# Sign-off's extraction of the routed tile, one file a corner, so that repair sees the
# slews and delays that sign-off reports. With the flow's own extraction, repair found 18
# slew violations where sign-off counts over 100 (run 039).
set spef_dir $::env(ECO_SPEF_DIR)
foreach {corner file} {slow SS.spef fast FF.spef} {
  if {![file exists $spef_dir/$file]} {
    utl::error FLW 980 "Tile ECO: no parasitics $spef_dir/$file; run 'make tile-eco-parasitics' first."
  }
  read_spef -corner $corner $spef_dir/$file
}

repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_buffer_removal

# Only new and changed cells move in legalisation.
proc unchanged_cell {inst} {
  set name [$inst getName]
  return [expr {[info exists ::place_before($name)] && $::place_before($name) eq [eco_placement $inst]}]
}
source $::env(PROJECT_ROOT)/flow/tile/regions.tcl
eco_legalise unchanged_cell

lassign [eco_touched_nets place_before pins_before] changed touched
eco_destroy_wires $touched
utl::info FLW 981 "Tile ECO: $changed cells new or changed, [llength $touched] nets routed again."

# Access points again for every pin, as the flow computes them before global route. With
# the stored ones, the router stopped at DRT-1231 on an untouched register beside the new
# cells (run 041, u_track_sender/relay_word[0][150]/D).
set access_args {}
append_env_var access_args dbProcessNode -db_process_node 1
append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
pin_access {*}$access_args

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 20 -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

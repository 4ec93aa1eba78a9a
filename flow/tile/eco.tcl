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
# slews and delays that sign-off reports. A placement estimate goes under it, so that the
# nets that repair adds or changes are timed with wires: without one they were timed as
# bare pin loads, which left an rst_n buffer at the top 136 ps short at sign-off (run 040).
set spef_dir $::env(ECO_SPEF_DIR)
estimate_parasitics -placement
foreach {corner file} {slow SS.spef fast FF.spef} {
  if {![file exists $spef_dir/$file]} {
    utl::error FLW 980 "Tile ECO: no parasitics $spef_dir/$file; run 'make tile-eco-parasitics' first."
  }
  read_spef -corner $corner $spef_dir/$file
}

report_worst_slack -max
report_worst_slack -min

# repair_design checks the drivers' slew only: it found 18 violations where this session's
# report and sign-off read 166 load pins (run 041). The nets behind them are split by
# location here instead.
set split 0
foreach net [eco_slew_nets $::env(REPORTS_DIR)/5_eco_slew_before.rpt] {
  incr split [eco_split_loads $net $::env(ECO_GROUP_LOADS) BUFx6f_ASAP7_75t_R eco_split_$split]
}
utl::info FLW 982 "Tile ECO: $split buffers split the loads of the nets over the slew limit."

repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_buffer_removal
report_worst_slack -max
report_worst_slack -min
set remaining [eco_slew_nets $::env(REPORTS_DIR)/5_eco_slew_after.rpt]
utl::info FLW 983 "Tile ECO: [llength $remaining] nets over the slew limit after repair."

# Only new and changed cells move in legalisation.
proc unchanged_cell {inst} {
  set name [$inst getName]
  return [expr {[info exists ::place_before($name)] && $::place_before($name) eq [eco_placement $inst]}]
}
source $::env(PROJECT_ROOT)/flow/tile/regions.tcl
eco_legalise unchanged_cell

lassign [eco_touched_nets place_before pins_before] changed touched
eco_destroy_wires $touched
utl::info FLW 981 "Tile ECO: $changed cells new or changed, [llength $touched] nets with new global routes."
global_route -end_incremental

# The detailed route starts again from every net's global route. Rerouting only the
# changed nets stopped at DRT-1231 on an untouched register beside the new cells (run
# 041), and so did rerouting them with every net within 1 um of a changed cell, 24,847
# nets, after 30 minutes (run 042, a scan enable pin in slot 0's registers).
set rerouted [eco_destroy_signal_wires [ord::get_db_block]]
utl::info FLW 984 "Tile ECO: the wires of $rerouted further nets removed; every signal net is routed again."
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 20 -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

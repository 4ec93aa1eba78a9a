# ============================================================================
# eco_shift.tcl : norris_ekf shift-mode hold repair and reroute after the ECO
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_4_eco_hold.odb
set block [ord::get_db_block]

source $::env(PROJECT_ROOT)/flow/common/eco.tcl
source $::env(RESULTS_DIR)/5_4_eco_snapshot.tcl
global_route -start_incremental

# Shift mode: scan_en held high, clk at the shift period, and the AXI registers clocked
# through their gate by clk. Run 040 missed hold here by 111 ps (FF) to 227 ps (SS) on
# the AXI inputs, whose registers see the clock well after the port registers' mean.
# The port budgets count from the registers' mean clock arrival, so the parasitics go in
# ahead of the constraints: sign-off's extraction on the nets that the ECO left alone,
# estimates on the rest.
source $::env(PLATFORM_DIR)/setRC.tcl
lassign [eco_touched_nets ::place_before ::pins_before] changed changed_nets
eco_estimate_changed $changed_nets $::env(ECO_SPEF_DIR) $::env(RESULTS_DIR)
set ::clock_tree_built 1
read_sdc $::env(ECO_SHIFT_SDC)
set_propagated_clock [all_clocks]
utl::info FLW 972 "ECO shift: $changed cells and [llength $changed_nets] nets changed by the ECO so far."
report_worst_slack -min

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_buffer_removal
report_worst_slack -min

proc unchanged_cell {inst} {
  set name [$inst getName]
  return [expr {[info exists ::place_before($name)] && $::place_before($name) eq [eco_placement $inst]}]
}
eco_legalise unchanged_cell

lassign [eco_touched_nets ::place_before ::pins_before] changed touched
eco_destroy_wires $touched
utl::info FLW 973 "ECO shift: $changed cells new or changed in all."
global_route -end_incremental

# ============================================================================
# Routing
# ============================================================================

# The detailed route starts again from every net's global route. Rerouting only the
# touched nets stopped in its third iteration at DRT-1231 (a scan enable pin of an
# untouched register left without an access point beside the new cells, run 040).
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
utl::info FLW 970 "ECO: the wires of $rerouted further nets removed; every signal net is routed again."
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement

# ============================================================================
# Net names
# ============================================================================

# The ECO's own nets are kept apart from instance names too. The rename comes last: made
# while the timer was live, it crashed the timer's clock network (run 036, signal 11 twice).
utl::info FLW 962 "ECO: [rename_clashing_nets $block] nets renamed apart from the instances of their names."

orfs_write_db $::env(RESULTS_DIR)/5_route.odb

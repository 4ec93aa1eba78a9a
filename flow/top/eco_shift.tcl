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
# Clock nets that the ECO adds or changes are estimated on M6. Over the whole routed top
# (run 051), the platform's clock wire gave the registers a mean arrival of 583.0 ps at
# SS, M5 510.2 ps and M6 489.6 ps, against 492.6 ps in sign-off's extraction.
set_wire_rc -clock -layer M6
lassign [eco_touched_nets ::place_before ::pins_before] changed changed_nets
eco_estimate_changed $changed_nets $::env(ECO_SPEF_DIR) $::env(RESULTS_DIR)
set ::clock_tree_built 1
read_sdc $::env(ECO_SHIFT_SDC)
set_propagated_clock [all_clocks]

# OpenSTA passes no rising edge through a clock gate whose SE is held at 1, so with
# scan_en held high the AXI registers behind u_axi_clock_gate went untimed here, and run
# 051's shift hold repair never saw the 112.6 ps (SS) and 84.0 ps (FF) that sign-off
# read on axi_aresetn and the AXI inputs. Each gate's SE is held at 0 in this session
# instead, with its ENA free, so that the gate passes clk as sign-off times it in shift.
set gate_tests [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == SE"]
set_case_analysis 0 $gate_tests
utl::info FLW 1005 "ECO shift: the SE pins of [llength $gate_tests] clock gates held at 0 for timing."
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
# Slew on the global routes
# ============================================================================

# Run 051's ECO buffered a 160 um scan net into u_tile_r1_c1 at its Steiner midpoint, in
# the channel between the tile rows; routed round the tiles, the first half ran 228 um
# and sign-off read 468 ps at wire24726/A (limit 320). The nets are timed once more on
# their global routes, with sign-off's extraction on the nets left alone, and repaired.
# The slew limits come from the Liberty alone, so the shift constraints serve here.
lassign [eco_touched_nets ::place_before ::pins_before] changed changed_nets
eco_estimate_changed $changed_nets $::env(ECO_SPEF_DIR) $::env(RESULTS_DIR) -global_routing
set slew_nets [eco_slew_nets $::env(REPORTS_DIR)/5_eco_slew_routed.rpt]
utl::info FLW 1006 "ECO shift: [llength $slew_nets] nets over the slew limit on their global routes: [lrange $slew_nets 0 9]"
if {[llength $slew_nets]} {
  global_route -start_incremental
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
  eco_legalise unchanged_cell
  lassign [eco_touched_nets ::place_before ::pins_before] changed touched
  eco_destroy_wires $touched
  global_route -end_incremental
  lassign [eco_touched_nets ::place_before ::pins_before] changed changed_nets
  eco_estimate_changed $changed_nets $::env(ECO_SPEF_DIR) $::env(RESULTS_DIR) -global_routing
  set slew_nets [eco_slew_nets $::env(REPORTS_DIR)/5_eco_slew_repaired.rpt]
  utl::info FLW 1007 "ECO shift: [llength $slew_nets] nets over the slew limit after repair: [lrange $slew_nets 0 9]"
}

# ============================================================================
# Routing
# ============================================================================

# The detailed route starts again from every net's global route. Rerouting only the
# touched nets stopped in its third iteration at DRT-1231 (a scan enable pin of an
# untouched register left without an access point beside the new cells, run 040).
set rerouted [eco_destroy_signal_wires $block]
utl::info FLW 970 "ECO: the wires of $rerouted further nets removed; every signal net is routed again."
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 64 -verbose 1

filler_placement $::env(FILL_CELLS)
check_placement

# ============================================================================
# Net names
# ============================================================================

# The ECO's own nets are kept apart from instance names too. The rename comes last: made
# while the timer was live, it crashed the timer's clock network (run 036, signal 11 twice).
utl::info FLW 962 "ECO: [rename_clashing_nets $block] nets renamed apart from the instances and ports of their names."

orfs_write_db $::env(RESULTS_DIR)/5_route.odb

# ============================================================================
# eco_hold.tcl : norris_ekf func-mode hold repair at the fast corner alone
# ============================================================================

# With both corners loaded, axi_clk's latency at the fast corner takes the slow corner's
# delays up to its gate, so eco.tcl repairs func hold with the AXI paths left out. This
# session loads the fast corner alone, as sign-off times it, and repairs func hold on the
# paths from or to axi_clk. Paths within clk were repaired in eco.tcl, where the slow
# corner's setup guards them. Repaired here as well, blind to that corner, the collector's
# track_data inputs took four HB4xp67 delay cells in run 046 and missed setup by 276 ps.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_4_eco_func.odb
set block [ord::get_db_block]

source $::env(PROJECT_ROOT)/flow/common/eco.tcl
source $::env(RESULTS_DIR)/5_4_eco_snapshot.tcl
global_route -start_incremental

# Sign-off's extraction on the nets that the ECO left alone, estimates on the rest
source $::env(PLATFORM_DIR)/setRC.tcl
# Clock nets that the ECO adds or changes are estimated on M6. Over the whole routed top
# (run 051), the platform's clock wire gave the registers a mean arrival of 583.0 ps at
# SS, M5 510.2 ps and M6 489.6 ps, against 492.6 ps in sign-off's extraction.
set_wire_rc -clock -layer M6
lassign [eco_touched_nets ::place_before ::pins_before] changed changed_nets
set list $::env(RESULTS_DIR)/eco_hold_changed_nets.txt
set file [open $list w]
foreach net $changed_nets {
  puts $file [$net getName]
}
close $file
estimate_parasitics -placement
exec python3 $::env(PROJECT_ROOT)/flow/common/spef_without.py \
  $::env(ECO_SPEF_DIR)/FF.spef $list $::env(RESULTS_DIR)/eco_hold_FF.spef >@ stdout
read_spef $::env(RESULTS_DIR)/eco_hold_FF.spef

read_sdc $::env(RESULTS_DIR)/5_route.sdc
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
utl::info FLW 974 "ECO hold: $changed cells and [llength $changed_nets] nets changed by the ECO so far."
report_worst_slack -min

set core_clock [get_clocks clk]
set_false_path -hold -from $core_clock -to $core_clock
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_buffer_removal
report_worst_slack -min
unset_path_exceptions -hold -from $core_clock -to $core_clock
utl::info FLW 1008 [format "ECO hold: worst hold at the fast corner %.1f ps once the AXI paths are repaired." \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]

proc unchanged_cell {inst} {
  set name [$inst getName]
  return [expr {[info exists ::place_before($name)] && $::place_before($name) eq [eco_placement $inst]}]
}
eco_legalise unchanged_cell

lassign [eco_touched_nets ::place_before ::pins_before] changed touched
eco_destroy_wires $touched
utl::info FLW 975 "ECO hold: $changed cells new or changed in all."
global_route -end_incremental

unset_case_analysis [get_ports scan_en]
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_hold.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

# ============================================================================
# eco_ports.tcl : ekf_tile scan_out ports driven through buffers
# ============================================================================

# The scan stitch (scan.tcl) joins each scan_out port to the QN net of its chain's last
# flop. Where that flop also drives logic, the port shares a net with it, and sign-off's
# electrical check finds no buffer between the port and that logic: run 058 failed on
# scan_out[2] and scan_out[3]. Every scan_out port is given a buffer of its own here, on
# the routed tile after the threshold swaps, as the top's ECO does for its own ports.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
source $::env(PROJECT_ROOT)/flow/common/eco.tcl

eco_snapshot place_before pins_before
remove_fillers
global_route -start_incremental

set ports 0
set buffered 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_out\[*} [$bterm getName]]} {
    incr ports
    incr buffered [eco_buffer_output_port $bterm BUFx4_ASAP7_75t_R scan_out_buffer_$buffered]
  }
}
if {$ports == 0} {
  utl::error FLW 1060 "Tile port ECO: no scan_out port found."
}
utl::info FLW 1061 "Tile port ECO: $buffered of $ports scan_out ports buffered."

# Only the new cells move in legalisation.
proc unchanged_cell {inst} {
  set name [$inst getName]
  return [expr {[info exists ::place_before($name)] && $::place_before($name) eq [eco_placement $inst]}]
}
source $::env(PROJECT_ROOT)/flow/tile/regions.tcl
eco_legalise unchanged_cell

lassign [eco_touched_nets place_before pins_before] changed touched
eco_destroy_wires $touched
utl::info FLW 1062 "Tile port ECO: $changed cells new or moved, [llength $touched] nets with new global routes."
global_route -end_incremental

# The detailed route starts again from every net's global route. Rerouting only the
# four changed nets (run 059) ended its first pass with 595 M1 and M2 spacing
# violations spread over the whole tile, and its second pass had mended none of them
# at 80%. The tile's buffer ECO (eco.tcl) routes every net again for the same reason.
set rerouted [eco_destroy_signal_wires $block]
utl::info FLW 1063 "Tile port ECO: the wires of $rerouted nets removed; every signal net is routed again."
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_ports_drc.rpt -droute_end_iter 64 -verbose 1
utl::info FLW 1064 "Tile port ECO: [drt::detailed_route_num_drvs] violations after the route."
filler_placement $::env(FILL_CELLS)
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_route.odb

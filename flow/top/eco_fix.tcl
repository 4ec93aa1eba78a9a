# ============================================================================
# eco_fix.tcl : hold repair on the routed top, on sign-off's extraction of it
# ============================================================================

# The last ECO stage. It reads the routed database after the main ECO and sign-off's
# extraction of that same database, so every net that it leaves alone is timed as
# sign-off times it, and repairs hold in one mode (ECO_FIX_MODE, func or shift). The
# new buffers' nets take placement estimates. The func session writes a database for
# the shift session, which routes the changed nets again.
#
# Run 053's ECO timed its changed clock nets with estimates, and sign-off then read
# shift-mode hold misses on the AXI inputs (-60.0 ps at SS, 26 endpoints; -53.4 ps at
# FF, 49) and one func-mode miss at FF (-1.2 ps, stub4_valid), where the flow's own
# sessions had seen none.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set mode $::env(ECO_FIX_MODE)
if {$mode eq "func"} {
  read_db $::env(RESULTS_DIR)/5_route.odb
} else {
  read_db $::env(RESULTS_DIR)/5_6_fix_func.odb
}
set block [ord::get_db_block]
source $::env(PROJECT_ROOT)/flow/common/eco.tcl

if {$mode eq "func"} {
  eco_snapshot place_before pins_before
  set snapshot [open $::env(RESULTS_DIR)/5_6_fix_snapshot.tcl w]
  puts $snapshot [list array set ::place_before [array get place_before]]
  puts $snapshot [list array set ::pins_before [array get pins_before]]
  close $snapshot
  remove_fillers
} else {
  source $::env(RESULTS_DIR)/5_6_fix_snapshot.tcl
  array set place_before [array get ::place_before]
  array set pins_before [array get ::pins_before]
  # The session that routes takes the tree's spacing rules off every net, as the last ECO
  # does (eco_final.tcl): each incremental route of this top since run 055 kept hundreds
  # of spacing markers between the double-spaced clock nets and the M1 and M2 rails and
  # fell back to a full route, and run 060's first start of this session had 1,311
  # markers at 80% of its first iteration. The clock wires already drawn keep their
  # spacing; the clock nets that the stage changes are routed at the normal rules.
  set ndr_nets 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr ndr_nets
    }
  }
  utl::info FLW 1068 "ECO fix (shift): the tree's spacing rules taken off $ndr_nets nets for the route."
}
global_route -start_incremental

# ============================================================================
# Parasitics and constraints
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M6
lassign [eco_touched_nets place_before pins_before] changed changed_nets
eco_estimate_changed $changed_nets $::env(ECO_FIX_SPEF_DIR) $::env(RESULTS_DIR)

set ::clock_tree_built 1
if {$mode eq "func"} {
  # Sign-off showed no func hold miss on the AXI clock's paths.
  eco_func_constraints $::env(RESULTS_DIR)/5_route.sdc -hold
} else {
  read_sdc $::env(ECO_SHIFT_SDC)
  set_propagated_clock [all_clocks]
  # As in eco_shift.tcl: with SE held at 1 the AXI clock gate would pass no edge here.
  set_case_analysis 0 [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == SE"]
}
utl::info FLW 1014 "ECO fix ($mode): $changed cells changed so far."
report_worst_slack -min
report_worst_slack -max

# ============================================================================
# Mends (func session only)
# ============================================================================

# Each mend judges on sign-off's extraction what sign-off left open (eco_mend.tcl). The
# nets that they change then take estimates, as the ECO's own did.
if {$mode eq "func" && $::env(ECO_FIX_MEND)} {
  source $::env(PROJECT_ROOT)/flow/top/eco_mend.tcl
  # The tile pins go first, while the parasitics are as read: the mends after them
  # change the database under the estimator.
  set values [lmap entry [tile_clock_arrivals] {lindex $entry 1}]
  utl::info FLW 1031 [format "ECO mend: tile clock pins at %.1f to %.1f ps." \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  lassign [eco_level_tile_clock_pins $::env(ECO_FIX_TILE_STEP)] removed added
  utl::info FLW 1029 "ECO mend: tile clock pins levelled, [llength $removed] delay buffers removed ($removed), [llength $added] added ($added)."
  set margin $::env(ECO_FIX_CLOCK_MARGIN)
  set gates [eco_fast_late_gates clk $margin $::env(ECO_FIX_GATE_CELL)]
  utl::info FLW 1023 "ECO mend: [llength $gates] clock gates with late port registers take $::env(ECO_FIX_GATE_CELL): $gates"
  set advanced [eco_advance_gates $gates]
  utl::info FLW 1065 "ECO mend: [llength $advanced] of them take their clock one level up the tree: $advanced"
  set removed [eco_shorten_port_delay_chains clk $margin $::env(ECO_FIX_CHAIN_STEP)]
  utl::info FLW 1024 "ECO mend: [llength $removed] port delay buffers removed: $removed"
  set moved [eco_repeaters_round_blocks $::env(ECO_FIX_SLEW_LIMIT) $::env(ECO_FIX_CHANNEL_CLEARANCE)]
  utl::info FLW 1025 "ECO mend: [llength $moved] repeaters moved beside the blocks that their inputs round: $moved"
  set pulled [eco_pull_drivers_across_blocks $::env(ECO_FIX_DRC_REPORT)]
  utl::info FLW 1026 "ECO mend: [llength $pulled] drivers moved across a block to their loads: $pulled"
  lassign [eco_touched_nets place_before pins_before] changed changed_nets
  eco_estimate_changed $changed_nets $::env(ECO_FIX_SPEF_DIR) $::env(RESULTS_DIR)
  source $::env(PROJECT_ROOT)/flow/top/port_registers.tcl
  lassign [arrival_summary [port_register_arrivals clk]] own low high
  utl::info FLW 1027 [format "ECO mend: port registers %.1f to %.1f ps against a mean of %.1f ps over all registers; %d cells changed so far." \
    $low $high [clock_mean_arrival clk] $changed]
  set values [lmap entry [tile_clock_arrivals] {lindex $entry 1}]
  utl::info FLW 1030 [format "ECO mend: tile clock pins now at %.1f to %.1f ps." \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  report_worst_slack -min
  report_worst_slack -max
}

# ============================================================================
# Hold
# ============================================================================

if {$::env(ECO_FIX_TILE_HOLD_MARGIN) > 0} {
  source $::env(PROJECT_ROOT)/flow/top/eco_mend.tcl
  set count [eco_tile_fed_hold_uncertainty $::env(ECO_FIX_TILE_HOLD_MARGIN)]
  utl::info FLW 1028 "ECO fix ($mode): $count sequential cells fed by the tiles take $::env(ECO_FIX_TILE_HOLD_MARGIN) ps of hold uncertainty."
}

repair_timing -hold -hold_margin $::env(ECO_FIX_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal
utl::info FLW 1015 [format "ECO fix (%s): worst hold %.1f ps after repair." $mode \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
# The scan inputs of the tile-fed registers, left out above, at the SDC's uncertainty
if {$::env(ECO_FIX_TILE_HOLD_MARGIN) > 0} {
  eco_tile_fed_hold_uncertainty_off
  repair_timing -hold -hold_margin $::env(ECO_FIX_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal
  utl::info FLW 1070 [format "ECO fix (%s): worst hold %.1f ps after repair with the tile-fed registers' scan inputs." $mode \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

proc unchanged_cell {inst} {
  set name [$inst getName]
  return [expr {[info exists ::place_before($name)] && $::place_before($name) eq [eco_placement $inst]}]
}
eco_legalise unchanged_cell

lassign [eco_touched_nets place_before pins_before] changed touched
eco_destroy_wires $touched
utl::info FLW 1016 "ECO fix ($mode): $changed cells new or changed, [llength $touched] nets with new global routes."
global_route -end_incremental

if {$mode eq "func"} {
  orfs_write_db $::env(RESULTS_DIR)/5_6_fix_func.odb
  exit
}

# ============================================================================
# Routing
# ============================================================================

# Only the changed nets are routed again. Should the router stop on a pin without an
# access point (DRT-1231, as in runs 040 and 055), the nets of that pin's cell are routed
# again with them (eco_detailed_route), up to ECO_FIX_ROUTE_ATTEMPTS starts in all; after
# that every signal net is routed again. Run 055's fallback to a full route at the first
# DRT-1231 cost about an hour. Run 056's second start ended its 64 iterations with 461
# violations, 451 of them spacing between the spine's gated clock nets (double-spaced by
# the tree's rules) and the M1 and M2 rails, on nets that the router had ripped up round
# the new cells (367 within 50 um of one); an incremental route that ends with violations
# is therefore followed by a full one as well.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_fix_drc.rpt -droute_end_iter 64 -verbose 1]
set attempt [eco_detailed_route $block $::env(ECO_FIX_ROUTE_ATTEMPTS) {*}$route_args]
if {$attempt == 0} {
  utl::warn FLW 1017 "ECO fix: the incremental route stopped $::env(ECO_FIX_ROUTE_ATTEMPTS) times on DRT-1231; every signal net is routed again."
  eco_destroy_signal_wires $block
  detailed_route {*}$route_args
} elseif {[drt::detailed_route_num_drvs] > 0} {
  utl::warn FLW 1035 "ECO fix: the incremental route ended in start $attempt with [drt::detailed_route_num_drvs] violations; every signal net is routed again."
  eco_destroy_signal_wires $block
  detailed_route {*}$route_args
} else {
  utl::info FLW 1034 "ECO fix: the incremental route ended in start $attempt with no violation."
}
filler_placement $::env(FILL_CELLS)
check_placement
utl::info FLW 1018 "ECO fix: [rename_clashing_nets $block] nets renamed apart from the instances and ports of their names."
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

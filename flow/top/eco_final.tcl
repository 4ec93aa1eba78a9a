# ============================================================================
# eco_final.tcl : last setup and clock slew mends on sign-off's extraction
# ============================================================================

# The stage after the fix stage's route (eco_fix.tcl, or eco_reroute.tcl where that route
# had to route every net again). It reads the routed database and sign-off's extraction of
# it, mends what sign-off read there, times the changed nets with placement estimates,
# and routes only them again. Unlike the fix stage it never falls back to a full route,
# which changes every wire that sign-off has judged: a route that ends with violations
# stops the stage.
#
# Run 056's sign-off after the full route read setup -72.3 ps at SS, 37 endpoints behind
# one hold buffer (hold23043, HB4xp67) that the fix stage had put on a register's output
# for its scan successor and that also drove the functional loads (7.1 fF, 136 ps of
# slew); -10.7 ps on a lockup latch's half-cycle path to a scan input; and 64.5 ps of
# clock slew at TT on two lockup latches' clock pins 90 um from their driver.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
set block [ord::get_db_block]
source $::env(PROJECT_ROOT)/flow/common/eco.tcl

eco_snapshot place_before pins_before
remove_fillers

# Every incremental route on this top since run 055 began with hundreds of markers that
# the full routes and sign-off's checker did not show, 451 of 461 of them spacing between
# the tree's double-spaced clock nets and the M1 and M2 rails, and stayed there (fix
# stage, run 056: 461 after 64 iterations; this stage's fourth start: 493, 447 and 842
# at 60% of its third iteration). The tree's rules are taken off every net for this
# route: the clock wires already drawn keep their spacing, and the few clock nets that
# the stage changes are routed at the normal rules.
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
utl::info FLW 1049 "ECO final: the tree's spacing rules taken off $ndr_nets nets for the route."
global_route -start_incremental

# ============================================================================
# Parasitics and constraints
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M6
eco_estimate_changed {} $::env(ECO_FINAL_SPEF_DIR) $::env(RESULTS_DIR)

# The AXI clock's paths are left to sign-off for setup too: this session read -117.8 ps
# on rst_n to core_open_axi, where run 056's sign-off read +30.9 ps.
eco_func_constraints $::env(RESULTS_DIR)/5_route.sdc {}

proc eco_final_report {label} {
  utl::info FLW 1040 [format "ECO final (%s): worst setup %.1f ps, %d endpoints under 0; worst hold %.1f ps." $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [llength [sta::find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
eco_final_report before

# ============================================================================
# Clock pins over the slew limit
# ============================================================================

# Sequential clock pins (registers and lockup latches) over ECO_FINAL_CLOCK_SLEW ps at the
# slow corner take a buffer of their own, placed at their centre, for each net that
# drives them. insert_buffer goes first, before any net is changed in the database
# (EST-0104, run 055).
proc eco_buffer_slow_clock_pins {limit_ps cell prefix} {
  set slow [dict create]
  set cells [get_cells -filter "ref_name =~ SDFH* || ref_name =~ DLL*"]
  foreach pin [get_pins -of_objects $cells -filter "name == CLK"] {
    if {[get_property $pin slew_max] > $limit_ps} {
      set iterm [sta::sta_to_db_pin $pin]
      dict lappend slow [[$iterm getNet] getName] $pin
    }
  }
  set added {}
  set index 0
  dict for {net_name pins} $slow {
    set xs {}
    set ys {}
    foreach pin $pins {
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set buffer [insert_buffer -buffer_cell $cell -load_pins $pins \
      -buffer_name ${prefix}_$index -net_name ${prefix}_${index}_net]
    set inst [sta::sta_to_db_inst $buffer]
    $inst setLocation [expr {round(([tcl::mathop::+ {*}$xs]) / [llength $xs])}] \
      [expr {round(([tcl::mathop::+ {*}$ys]) / [llength $ys])}]
    $inst setPlacementStatus PLACED
    lappend added "[get_full_name $buffer] ([llength $pins] pins of $net_name)"
    incr index
  }
  return $added
}
set added [eco_buffer_slow_clock_pins $::env(ECO_FINAL_CLOCK_SLEW) BUFx4f_ASAP7_75t_SL clock_pin_buffer]
utl::info FLW 1041 "ECO final: [llength $added] clock pin buffers: $added"

# ============================================================================
# Skew: early leaves lifted
# ============================================================================

# Flat timing of run 060's final top (make clock-report) read the clock's skew, the spread
# of the registers' midpoints of early and late arrival, as 166.7 ps at SS and 115.9 ps
# at FF, against the specification's 100. The tiles' registers lay within 415.8 to
# 489.6 ps at SS (285.7 to 346.5 ps at FF); the top's own spread from 348.4 ps
# (u_registers' initial_p and errors, on clkbuf_leaf_16_clk and clkbuf_leaf_18_clk)
# to 515.1 ps (lockup latches scan_lockup_8 and _9 at the end of a delay chain, 17.5 ps
# after the next pin, u_feeder's hold_tag[13]), with 317 of its 5,531 clock pins under
# 400 ps, on 23 nets.
#
# The top's sequential clock pins (registers and lockup latches; a latch's edge is the
# falling one, half a period back) are measured here by their late arrival at the slow
# corner, against the latest late arrival at a tile's clock pin, since the tiles' own
# registers follow their pins. The pins that lie less than ECO_FINAL_LEAF_FLOOR ps after
# that reference take ECO_FINAL_LEAF_CELL buffers in front of them, net by net, one for
# each ECO_FINAL_LEAF_STEP ps that the net's earliest such pin is short. insert_buffer
# goes before any net is changed in the database (EST-0104).
proc eco_sequential_clock_arrival {pin half_period} {
  if {[string match DLL* [get_property [get_cells -of_objects $pin] ref_name]]} {
    return [expr {[get_property $pin arrival_max_fall] - $half_period}]
  }
  return [get_property $pin arrival_max_rise]
}

proc eco_tile_clock_reference {} {
  set latest ""
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == ekf_tile" *] -filter "name == clk"] {
    set arrival [get_property $pin arrival_max_rise]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  if {$latest eq ""} {
    utl::error FLW 1072 "ECO final: no tile clock pin found."
  }
  return $latest
}

# {net {pin arrival ...}}: the sequential clock pins of clk, by the net that drives them
proc eco_sequential_clock_pins {} {
  set half_period [expr {[get_property [get_clocks clk] period] / 2.0}]
  set by_net [dict create]
  set cells [get_cells -filter "ref_name =~ SDF* || ref_name =~ DFF* || ref_name =~ DLL*"]
  foreach pin [get_pins -of_objects $cells -filter "name == CLK"] {
    if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_full_name $clock}] clk] < 0} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict lappend by_net [$net getName] $pin [eco_sequential_clock_arrival $pin $half_period]
  }
  return $by_net
}

# The early pins of each net move behind the new buffers; the net's other loads (clock
# gates, inverters, later pins) stay where they are. A net's count of buffers follows its
# earliest pin.
proc eco_lift_early_leaves {floor_ps step_ps cell prefix} {
  set reference [eco_tile_clock_reference]
  set floor [expr {$reference + $floor_ps}]
  set lifted {}
  set index 0
  set total 0
  dict for {name pairs} [eco_sequential_clock_pins] {
    set pins {}
    set earliest ""
    foreach {pin arrival} $pairs {
      if {$arrival >= $floor} {
        continue
      }
      lappend pins $pin
      if {$earliest eq "" || $arrival < $earliest} {
        set earliest $arrival
      }
    }
    if {![llength $pins]} {
      continue
    }
    set count [expr {int(ceil(($floor - $earliest) / $step_ps))}]
    set driver ""
    foreach iterm [[[ord::get_db_block] findNet $name] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      utl::error FLW 1080 "ECO final: clock net $name has no driving cell."
    }
    lassign [[$driver getInst] getLocation] x y
    for {set stage 0} {$stage < $count} {incr stage} {
      set buffer [insert_buffer -buffer_cell $cell -load_pins $pins \
        -buffer_name ${prefix}_$index -net_name ${prefix}_${index}_net]
      set inst [sta::sta_to_db_inst $buffer]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr index
    }
    incr total [llength $pins]
    lappend lifted [format "%s (%d of %d pins, %.1f ps short, %d buffers)" $name [llength $pins] \
      [expr {[llength $pairs] / 2}] [expr {$floor - $earliest}] $count]
  }
  utl::info FLW 1073 [format "ECO final: floor %.1f ps (latest tile clock pin %.1f ps); %d pins lifted." \
    $floor $reference $total]
  return $lifted
}
source $::env(PROJECT_ROOT)/flow/top/eco_mend.tcl
set lifted [eco_lift_early_leaves $::env(ECO_FINAL_LEAF_FLOOR) $::env(ECO_FINAL_LEAF_STEP) \
  $::env(ECO_FINAL_LEAF_CELL) clock_floor_buffer]
utl::info FLW 1074 "ECO final: [llength $lifted] leaves lifted: $lifted"

# ============================================================================
# Clock pin buffers over the insertion budget
# ============================================================================

# A clock pin buffer adds a stage to its pins' clock. Behind run 056's buffer the two
# lockup latches' falling edge came 614.6 ps after the port at SS in flat timing (587.3
# before it), over the specification's 595 ps. Where a buffer's latest pin, at its active
# edge, lies over ECO_FINAL_INSERTION ps, the buffer's input moves up the chain of
# buffers ahead of it, to the first net that saves the excess. Lockup latches (DLL*) are
# open while the clock is low, so their edge is the falling one.
proc eco_clock_pin_arrival {pin half_period} {
  if {[string match DLL* [get_property [get_cells -of_objects $pin] ref_name]]} {
    return [list fall [expr {[get_property $pin arrival_max_fall] - $half_period}]]
  }
  return [list rise [get_property $pin arrival_max_rise]]
}

proc eco_feed_clock_pin_buffers_earlier {limit_ps prefix} {
  set half_period [expr {[get_property [get_clocks clk] period] / 2.0}]
  set fed {}
  foreach buffer [get_cells -quiet ${prefix}_*] {
    set output [get_pins -of_objects $buffer -filter "direction == output"]
    set worst -1e9
    set edge rise
    foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      lassign [eco_clock_pin_arrival $pin $half_period] pin_edge arrival
      if {$arrival > $worst} {
        set worst $arrival
        set edge $pin_edge
      }
    }
    set excess [expr {$worst - $limit_ps}]
    if {$excess <= 0} {
      continue
    }

    # Walk up through single buffers while the saving is short of the excess
    set input [get_pins -of_objects $buffer -filter "direction == input"]
    set old_net [get_nets -of_objects $input]
    set net $old_net
    set start [get_property [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0] arrival_max_$edge]
    set saved 0.0
    while {$saved < $excess} {
      set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
      if {$driver eq "" || ![string match BUF* [get_property [get_cells -of_objects $driver] ref_name]]} {
        break
      }
      set upstream [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]]
      set upstream_driver [lindex [get_pins -quiet -of_objects $upstream -filter "direction == output"] 0]
      if {$upstream_driver eq ""} {
        break
      }
      set net $upstream
      set saved [expr {$start - [get_property $upstream_driver arrival_max_$edge]}]
    }
    if {$saved < $excess} {
      utl::warn FLW 1050 [format "ECO final: %s's pins lie %.1f ps over the insertion budget, and its chain saves only %.1f ps." \
        [get_full_name $buffer] $excess $saved]
    }
    if {$net eq $old_net} {
      continue
    }
    disconnect_pin [get_full_name $old_net] $input
    connect_pin [get_full_name $net] $input
    lappend fed [format "%s from %s to %s (%.1f ps over at its %s edge, %.1f ps earlier)" \
      [get_full_name $buffer] [get_full_name $old_net] [get_full_name $net] $excess $edge $saved]
  }
  return $fed
}
set fed [eco_feed_clock_pin_buffers_earlier $::env(ECO_FINAL_INSERTION) clock_pin_buffer]
utl::info FLW 1051 "ECO final: [llength $fed] clock pin buffers fed from earlier in their chain: $fed"

# ============================================================================
# Skew: late lockup latches fed earlier
# ============================================================================

# Lockup latches whose falling edge lies more than ECO_FINAL_LATCH_CEILING ps after the
# latest tile clock pin, both late at the slow corner, take their clock from a net further
# up their chain of buffers, the first that saves the excess. Run 060's latest clock pins
# were such latches, scan_lockup_8 and _9 at 515.1 ps at SS, at the end of the delay
# chain clk_free_delay_16.
proc eco_feed_late_latches_earlier {ceiling_ps} {
  set half_period [expr {[get_property [get_clocks clk] period] / 2.0}]
  set ceiling [expr {[eco_tile_clock_reference] + $ceiling_ps}]
  set fed {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ DLL*"] -filter "name == CLK"] {
    set arrival [eco_sequential_clock_arrival $pin $half_period]
    set excess [expr {$arrival - $ceiling}]
    if {$excess <= 0} {
      continue
    }
    set old_net [get_nets -of_objects $pin]
    set net $old_net
    set start [get_property [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0] arrival_max_fall]
    set saved 0.0
    while {$saved < $excess} {
      set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
      if {$driver eq "" || ![string match BUF* [get_property [get_cells -of_objects $driver] ref_name]]} {
        break
      }
      set upstream [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]]
      set upstream_driver [lindex [get_pins -quiet -of_objects $upstream -filter "direction == output"] 0]
      if {$upstream_driver eq ""} {
        break
      }
      set net $upstream
      set saved [expr {$start - [get_property $upstream_driver arrival_max_fall]}]
    }
    if {$saved < $excess} {
      utl::warn FLW 1075 [format "ECO final: %s lies %.1f ps over the ceiling, and its chain saves only %.1f ps." \
        [get_full_name $pin] $excess $saved]
    }
    if {$net eq $old_net} {
      continue
    }
    disconnect_pin [get_full_name $old_net] $pin
    connect_pin [get_full_name $net] $pin
    lappend fed [format "%s from %s to %s (%.1f ps over, %.1f ps earlier)" \
      [get_full_name $pin] [get_full_name $old_net] [get_full_name $net] $excess $saved]
  }
  utl::info FLW 1076 [format "ECO final: latch ceiling %.1f ps." $ceiling]
  return $fed
}
set fed [eco_feed_late_latches_earlier $::env(ECO_FINAL_LATCH_CEILING)]
utl::info FLW 1077 "ECO final: [llength $fed] lockup latches fed from earlier in their chain: $fed"

# ============================================================================
# Clock buffers in a drop
# ============================================================================

# Sign-off's static drop map (ir/VDD.voltage.csv, each cell's supply pin) read 2.53% on
# VDD in run 056, at clkbuf_3_6_1_clk near the dead end of an M1 rail beside an SRAM,
# where the other cells of the row read 0.4% further right. In run 061 it read 2.02% at
# u_feeder.p5_first[30] in the spine's top row, beside the skew mend's buffers of two
# leaves (clock_floor_buffer_35 and _37 at 1.97% and 1.96%, clkbuf_leaf_39_clk at 1.89%),
# where the channel's rows one row up read 0.5%. Each clock buffer of the tree (clkbuf*)
# or of the skew mend (clock_floor_buffer*) whose pin reads more than ECO_FINAL_IR_DROP
# percent moves to the point within ECO_FINAL_IR_REACH um, along x and y, that reads the
# least drop; the legaliser then seats it.
proc eco_move_clock_buffers_off_drop {csv reference_v supply_v limit_pct reach_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set file [open $csv]
  gets $file
  set points {}
  while {[gets $file line] >= 0} {
    lassign [split $line ,] name terminal layer x y voltage
    lappend points [list $name $x $y $voltage]
  }
  close $file
  set moved {}
  foreach point $points {
    lassign $point name x y voltage
    if {!([string match clkbuf* $name] || [string match clock_floor_buffer* $name]) ||
        100.0 * abs($reference_v - $voltage) / $supply_v <= $limit_pct} {
      continue
    }
    set best_x $x
    set best_y $y
    set best_v $voltage
    foreach other $points {
      lassign $other - ox oy ov
      if {abs($oy - $y) <= $reach_um && abs($ox - $x) <= $reach_um && abs($reference_v - $ov) < abs($reference_v - $best_v)} {
        set best_x $ox
        set best_y $oy
        set best_v $ov
      }
    }
    set inst [$block findInst $name]
    lassign [$inst getLocation] ix iy
    $inst setLocation [expr {$ix + round(($best_x - $x) * $dbu)}] [expr {$iy + round(($best_y - $y) * $dbu)}]
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend ::eco_final_kept [[$iterm getNet] getName]
      }
    }
    lappend moved [format "%s %.1f um, %.1f um (%.2f%% to %.2f%%)" $name [expr {$best_x - $x}] [expr {$best_y - $y}] \
      [expr {100.0 * abs($reference_v - $voltage) / $supply_v}] [expr {100.0 * abs($reference_v - $best_v) / $supply_v}]]
  }
  return $moved
}
# The moved buffers' clock nets keep sign-off's extraction until they are routed: their
# wires change only by the move, where a placement estimate of a whole trunk net ran up
# to 48 ps from sign-off's (eco_mend_slow_leaves), and put a hold miss of -17.0 ps on the
# registers below the moved buffer in a first start of this stage.
set ::eco_final_kept {}

# Placement estimates for every net that the stage has changed so far, but the moved
# clock buffers' nets, which keep sign-off's extraction until they are routed
proc eco_final_estimate {} {
  lassign [eco_touched_nets ::place_before ::pins_before] changed changed_nets
  set changed_nets [lmap net $changed_nets {if {[$net getName] in $::eco_final_kept} continue; set net}]
  eco_estimate_changed $changed_nets $::env(ECO_FINAL_SPEF_DIR) $::env(RESULTS_DIR)
}
# The VSS map (ir/VSS.voltage.csv beside it) reads each pin's rise above 0 V: after the
# fifth start it read 2.01% at clkbuf_leaf_29_clk where VDD passed.
set moved [eco_move_clock_buffers_off_drop $::env(ECO_FINAL_IR_CSV) 0.7 0.7 $::env(ECO_FINAL_IR_DROP) $::env(ECO_FINAL_IR_REACH)]
lappend moved {*}[eco_move_clock_buffers_off_drop [file join [file dirname $::env(ECO_FINAL_IR_CSV)] VSS.voltage.csv] 0.0 0.7 $::env(ECO_FINAL_IR_DROP) $::env(ECO_FINAL_IR_REACH)]
utl::info FLW 1048 "ECO final: [llength $moved] clock buffers moved out of the drop: $moved"

# ============================================================================
# AXI clock gate
# ============================================================================

# The RTL instantiates the AXI clock gate as an ICGx1 in RVT, and the first ECO hangs the
# tree builder's clone branch on it (eco.tcl). On sign-off's extraction of run 060's top
# after that ECO, its output slew was 174 ps at SS and the AXI registers' clock came 136 ps
# later than before the ECO: setup from axi_clk to clk read -19.0 ps (u_axi_slave's
# read_address to u_registers' read_data, 11 endpoints), and shift-mode hold on the AXI
# inputs -106.4 ps. In timer sessions on that extraction, ICGx2 in SLVT there read setup
# +56.2 ps from axi_clk to clk and +49.8 ps from clk to axi_clk at SS, func hold +40.5 ps
# at FF on the crossings, and shift hold -31.1 ps at SS on the AXI inputs. The gate's nets
# keep sign-off's extraction until they are routed, as the moved clock buffers' do; its
# function is unchanged, and sign-off's equivalence checks prove clock gates as enables.
set axi_gate [$block findInst u_axi_clock_gate.u_cell]
if {$axi_gate eq "NULL"} {
  utl::error FLW 1066 "ECO final: no AXI clock gate u_axi_clock_gate.u_cell."
}
set axi_gate_before [[$axi_gate getMaster] getName]
if {$axi_gate_before ne $::env(ECO_FINAL_AXI_GATE_CELL)} {
  replace_cell u_axi_clock_gate.u_cell $::env(ECO_FINAL_AXI_GATE_CELL)
  foreach iterm [$axi_gate getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend ::eco_final_kept [[$iterm getNet] getName]
    }
  }
}
utl::info FLW 1067 "ECO final: the AXI clock gate is $::env(ECO_FINAL_AXI_GATE_CELL) (was $axi_gate_before)."

# ============================================================================
# Tile clock pins at both corners
# ============================================================================

# The tile clock pins were levelled at the slow corner (eco.tcl), and on run 060's final
# top they spread 7.5 ps at SS but 12.9 ps at FF (make clock-report), against the
# specification's 10: row 0's clock reaches its pins over long wires (95 ps at SS from
# clk_tiles_lower to clk_tiles_lower_west), row 1's over a chain of five to six BUFx12f
# (13.3 ps each at SS, 9.0 at FF), and wire gains less than cells do at the fast corner,
# so row 0 came 12 ps after row 1 at FF. Each buffer named by ECO_FINAL_TILE_CLOCK_CELLS
# (a name pattern and a cell, in pairs; each pattern must find one buffer) takes its cell.
# The pairs come from timer sessions on sign-off's extraction of that top at SS and at
# FF, each with the cells swapped before any timing: the pins then spread 7.8 ps at SS and
# 9.8 ps at FF. A smaller buffer at the end of row 0's long wire loads it less; row 1's
# last buffers and the one at u_tile_r0_c1 take cells that are slower at both corners.
set tile_clock_cells {}
foreach {pattern cell} $::env(ECO_FINAL_TILE_CLOCK_CELLS) {
  set found [get_cells -quiet $pattern]
  if {[llength $found] != 1} {
    utl::error FLW 1078 "ECO final: [llength $found] buffers match tile clock buffer pattern $pattern."
  }
  set name [get_full_name $found]
  set inst [$block findInst $name]
  set before [[$inst getMaster] getName]
  if {$before ne $cell} {
    replace_cell $name $cell
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend ::eco_final_kept [[$iterm getNet] getName]
      }
    }
  }
  lappend tile_clock_cells "$name $before to $cell"
}
utl::info FLW 1079 "ECO final: tile clock buffers: $tile_clock_cells"

# ============================================================================
# Hold buffers on setup paths
# ============================================================================

# A hold buffer (hold*) that drives a load whose setup slack is negative hands that load
# back to its own input net, so that it delays only the loads that need it. A load whose
# hold slack would then fall under the margin goes back.
proc eco_hold_buffers_off_setup_loads {hold_margin_ps} {
  set moved {}
  foreach inst [get_cells hold*] {
    set db_inst [sta::sta_to_db_inst $inst]
    set output [[$db_inst findITerm Y] getNet]
    set input [[$db_inst findITerm A] getNet]
    if {$output eq "NULL" || $input eq "NULL"} {
      continue
    }
    set out_pin [get_pins -of_objects $inst -filter "direction == output"]
    set loads [get_pins -of_objects [get_nets -of_objects $out_pin] -filter "direction == input"]
    if {[llength $loads] < 2} {
      continue
    }
    foreach pin $loads {
      set slack [get_property $pin slack_max]
      if {$slack eq "" || $slack >= 0} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      $iterm disconnect
      $iterm connect $input
      set hold [get_property $pin slack_min]
      if {$hold ne "" && $hold < $hold_margin_ps} {
        $iterm disconnect
        $iterm connect $output
        continue
      }
      lappend moved "[$db_inst getName]:[get_full_name $pin]"
    }
  }
  return $moved
}
set moved [eco_hold_buffers_off_setup_loads $::env(ECO_FINAL_HOLD_MARGIN)]
utl::info FLW 1042 "ECO final: [llength $moved] loads handed back from hold buffers to their drivers: $moved"

eco_final_estimate
eco_final_report mended
report_checks -path_delay max -digits 1 -format summary -group_path_count 10
report_checks -path_delay min -digits 1 -format summary -group_path_count 10

# ============================================================================
# Setup
# ============================================================================

# What setup misses are left are sized, no buffer added.
repair_timing -setup -sequence "sizeup,swap" -setup_margin $::env(ECO_FINAL_SETUP_MARGIN) \
  -hold_margin $::env(ECO_FINAL_HOLD_MARGIN) -skip_buffer_removal
eco_final_estimate
eco_final_report repaired

# Hold misses, if any, are repaired with a margin of ECO_FINAL_HOLD_REPAIR_MARGIN ps (3):
# sign-off passed every other hold path, the closest at +4.8 ps, and after the fifth
# start's route it read -2.2 ps on one reset path into a scan input below the moved clock
# buffer.
#
# Flat timing of both netlists reads hold from the tiles into the spine about 20 ps worse
# than this session does with the tile's timing views (run 057: -12.2 ps at FF against
# +7.9 ps, u_tile_r0_c1's trk_out_data to u_collector.entry[1]; the fix stage's margin
# for them had reached none of its registers). The capture clocks of the registers that
# a tile's output reaches take ECO_FINAL_TILE_HOLD_UNCERTAINTY ps of hold uncertainty in
# this session, in place of the SDC's.
set tile_fed [eco_tile_fed_hold_uncertainty $::env(ECO_FINAL_TILE_HOLD_UNCERTAINTY)]
utl::info FLW 1052 "ECO final: $tile_fed sequential cells fed by the tiles take $::env(ECO_FINAL_TILE_HOLD_UNCERTAINTY) ps of hold uncertainty."
eco_final_report "tile hold margin"
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < 0} {
  repair_timing -hold -hold_margin $::env(ECO_FINAL_HOLD_REPAIR_MARGIN) -setup_margin $::env(ECO_FINAL_SETUP_MARGIN) -skip_buffer_removal
  eco_final_estimate
  eco_final_report "hold repaired"
}
report_checks -path_delay min -digits 1 -format summary -group_path_count 10
# The scan inputs of the tile-fed registers, left out above, at the SDC's uncertainty
eco_tile_fed_hold_uncertainty_off
eco_final_report "tile-fed scan inputs"
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < 0} {
  repair_timing -hold -hold_margin $::env(ECO_FINAL_HOLD_REPAIR_MARGIN) -setup_margin $::env(ECO_FINAL_SETUP_MARGIN) -skip_buffer_removal
  eco_final_estimate
  eco_final_report "scan inputs repaired"
}

# ============================================================================
# Legalisation
# ============================================================================

proc unchanged_cell {inst} {
  set name [$inst getName]
  return [expr {[info exists ::place_before($name)] && $::place_before($name) eq [eco_placement $inst]}]
}
eco_legalise unchanged_cell
eco_final_estimate
eco_final_report legalised
report_checks -path_delay max -digits 1 -format summary -group_path_count 10
report_checks -path_delay min -digits 1 -format summary -group_path_count 10
report_checks -path_delay min -digits 1 -fields {slew cap fanout}

# Func constraints alone: an SDFH's scan input keeps its hold check with scan_en held at 0,
# so the scan hops that the hold buffers serve are timed here too.

# ============================================================================
# Routing
# ============================================================================

lassign [eco_touched_nets place_before pins_before] changed touched
eco_destroy_wires $touched
utl::info FLW 1044 "ECO final: $changed cells new or changed, [llength $touched] nets with new global routes: [lmap net $touched {$net getName}]"
global_route -end_incremental

# Tile links that do not cross their channel as one straight segment get one; the route
# below keeps it where it breaks no rule (eco_links.tcl).
source $::env(PROJECT_ROOT)/flow/top/eco_links.tcl
set straightened [eco_straighten_links]
utl::info FLW 1081 "ECO final: [llength $straightened] tile links drawn straight: $straightened"

set attempt [eco_detailed_route $block $::env(ECO_FIX_ROUTE_ATTEMPTS) \
  -output_drc $::env(REPORTS_DIR)/5_final_drc.rpt -droute_end_iter 64 -verbose 1]
if {$attempt == 0 || [drt::detailed_route_num_drvs] > 0} {
  utl::error FLW 1045 "ECO final: the route of the changed nets did not end clean (start $attempt); nothing written."
}
utl::info FLW 1046 "ECO final: the changed nets routed with no violation in start $attempt."
filler_placement $::env(FILL_CELLS)
check_placement
utl::info FLW 1047 "ECO final: [rename_clashing_nets $block] nets renamed apart from the instances and ports of their names."
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

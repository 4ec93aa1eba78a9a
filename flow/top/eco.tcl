# ============================================================================
# eco.tcl : norris_ekf clone merge and timing repair on the routed top
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
# The design is read as load_design reads it, but the constraints come after the clone
# merge below: the flow's SDC names the clone's pins (axi_clk is defined on both gates'
# outputs), and deleting the clone under them crashed the timer (run 036, signal 11 four
# times, in the clock network and in the arrival seeding).
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)

set block [ord::get_db_block]

# Master and connections of every instance, to find the cells that the ECO changes
proc signature {inst} {
  set pins [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return $pins
}

source $::env(PROJECT_ROOT)/flow/common/eco.tcl

foreach inst [$block getInsts] {
  set before([$inst getName]) [signature $inst]
}
eco_snapshot place_before pins_before
set touched {}

remove_fillers
global_route -start_incremental


# ============================================================================
# Clock gate clones
# ============================================================================

# The tree builder cloned the AXI clock gate and placed the clone by its loads, far from
# axi_clk_en, which then missed the clone's enable setup by 79 ps (run 028). Its loads
# go back on the original's output.
set merged 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || ![regexp {^clone_[0-9]+_(.*)$} [$inst getName] -> original_name]} {
    continue
  }
  set original [$block findInst $original_name]
  if {$original eq "NULL" || $original_name ne "u_axi_clock_gate.u_cell"} {
    continue
  }
  set output [[$original findITerm GCLK] getNet]
  set output_name [$output getName]
  lappend touched $output
  set clone_name [$inst getName]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    lappend touched $net
    set net_name [$net getName]
    set pin_name "$clone_name/[[$iterm getMTerm] getName]"
    if {[[$iterm getMTerm] getName] eq "GCLK"} {
      foreach load [$net getITerms] {
        if {$load ne $iterm} {
          set load_name "[[$load getInst] getName]/[[$load getMTerm] getName]"
          disconnect_pin $net_name [get_pins $load_name]
          connect_pin $output_name [get_pins $load_name]
        }
      }
    }
    disconnect_pin $net_name [get_pins $pin_name]
  }
  delete_instance [get_cells $clone_name]
  incr merged
}
utl::info FLW 960 "ECO: $merged clock gate clones merged into their originals."

# The merge hung the clone's branch, 253 um away, on the gate's ICGx1: 670 ps of slew at
# its root and 224 ps through the gate at SS (run 046).
if {$merged} {
  set repeaters [eco_clock_repeaters $output_name 60 BUFx12f_ASAP7_75t_SL axi_clock_repeater]
  utl::info FLW 977 "ECO: $repeaters repeaters on the merged clock gate's output."
}

# The flow's constraints, read once the clone is gone: its pin drops out of axi_clk.
read_sdc $::env(RESULTS_DIR)/5_route.sdc
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
# Clock nets that the ECO adds or changes are estimated on M6. Over the whole routed top
# (run 051), the platform's clock wire gave the registers a mean arrival of 583.0 ps at
# SS, M5 510.2 ps and M6 489.6 ps, against 492.6 ps in sign-off's extraction.
set_wire_rc -clock -layer M6
set_propagated_clock [all_clocks]

# The flow leaves scan_en free so that shift paths get hold repair, which times them at
# the core period: setup repair then worked on scan paths down to -371 ps that the shift
# mode times at 10 ns (run 043). Here scan_en is held low, as in sign-off's func mode;
# eco_shift.tcl repairs hold under the shift constraints.
set_case_analysis 0 [get_ports scan_en]

# The merged nets get global routes before any estimate.
global_route -end_incremental
global_route -start_incremental

# ============================================================================
# Parasitics
# ============================================================================

# Sign-off's extraction of this routed database, one file a corner, so that repair sees
# the slews and delays that sign-off reports. A placement estimate goes under it, so that
# the nets that repair adds or changes are timed with wires: run 040's ECO timed a buffer
# on rst_n without any, and sign-off then found it 136 ps short.
set spef_dir $::env(ECO_SPEF_DIR)
estimate_parasitics -placement
foreach {corner file} {slow SS.spef fast FF.spef} {
  if {![file exists $spef_dir/$file]} {
    utl::error FLW 963 "ECO: no parasitics $spef_dir/$file; run 'make top-eco-parasitics' first."
  }
  read_spef -corner $corner $spef_dir/$file
}
report_worst_slack -max
report_worst_slack -min

# ============================================================================
# Scan input port buffers
# ============================================================================

# The chains are stitched after the flow buffers its ports, so each scan_in port met its
# first tile's scan_in pin with no buffer between (run 036, 15 ports).
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {![string match {scan_in\[*} [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx4_ASAP7_75t_R \
    -location [list $x $y] -buffer_name scan_in_buffer_$port_buffers
  incr port_buffers
}
utl::info FLW 964 "ECO: $port_buffers scan_in ports buffered."

# The scan_out ports take the last register of their chain where synthesis put it. In
# run 051 three of them (scan_out[10] to [12]) shared the register's net with logic, and
# sign-off's electrical check found no buffer between the port and that logic.
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_out\[*} [$bterm getName]]} {
    incr port_buffers [eco_buffer_output_port $bterm BUFx4_ASAP7_75t_R scan_out_buffer_$port_buffers]
  }
}
utl::info FLW 1002 "ECO: $port_buffers scan_out ports buffered."

# ============================================================================
# Clock root
# ============================================================================

# The delay chains at the clock root were built at one place: in run 051 sign-off's
# static drop on VSS peaked at 2.38% (16.7 mV, against 2%) under clkbuf_0_clk and
# clk_top_delay_0_6 at (351.5, 95.0) um, where some fifteen BUFx12f cells that switch on
# every edge stood within 3 um. The inner cells of each chain from the clock port are
# spread over a grid of four columns 6 um apart on every fourth row. The first and the
# last cell stay, since their nets (the clock port's, and the trunk below the chain)
# would take placement estimates, which ran 48 ps from sign-off's extraction there.
set spread 0
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
    set chain [eco_chain_cells $inst]
    if {[llength $chain] > 3} {
      eco_spread_cells [lrange $chain 1 end-1] 4 6.0 1.08
      incr spread [expr {[llength $chain] - 2}]
    }
  }
}
utl::info FLW 1003 "ECO: $spread clock root cells spread."

# The tree's own repair (post_cts.tcl, run 051) buffered two long clock nets, below
# clkbuf_3_0_0_clk and clkbuf_3_5_0_clk, as any long net: wire10783 and wire10782 each
# added about 40 ps at SS to the leaves below them. Those leaves carry disks 0 to 3's
# stub buffer word registers, 82 to 97 ps late against the registers' mean where sign-off
# allows 47, and the AXI clock gate, whose registers missed shift hold. Each such buffer
# takes its input one level up the tree.
set lifted [eco_lift_repair_clock_buffers]
utl::info FLW 1012 "ECO: [llength $lifted] repair buffers on clock nets moved up one level: $lifted"

# ============================================================================
# Clock leaves over the slew limit
# ============================================================================

# Sign-off read 73.3 ps of clock slew at TT (limit 60) at three registers on clkbuf_leaf_0_clk
# in run 051, 19 loads and 33 fF; the same pins read up to 79.6 ps at SS. Leaves with a
# register clock pin over 50 ps at the slow corner in sign-off's extraction take a
# BUFx24 driver, and those registers move halfway towards it.
utl::info FLW 1004 "ECO: [eco_mend_slow_leaves 50 BUFx24_ASAP7_75t_SL] clock leaves mended."

# The nets of the moved and new cells lose their extracted parasitics for estimates,
# ahead of the balances below.
lassign [eco_touched_nets place_before pins_before] changed changed_nets
eco_estimate_changed $changed_nets $spef_dir $::env(RESULTS_DIR)

# ============================================================================
# Clock gates that drive registers unbuffered
# ============================================================================

# The tree builder's clone of an AXI write-data clock gate drove 25 registers straight from
# its ICGx1, and their clock pins saw 121 ps of slew at TT against 60 (run 036). Each
# clock gate with more than eight register clock pins on its output gets a tree buffer.
set gate_buffers 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set sinks 0
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr sinks
    }
  }
  if {$sinks > 8} {
    lassign [$inst getLocation] x y
    insert_buffer -net [get_nets [$gated getName]] -buffer_cell BUFx12f_ASAP7_75t_SL \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name clk_gate_buffer_$gate_buffers
    incr gate_buffers
  }
}
utl::info FLW 965 "ECO: $gate_buffers clock gates' outputs buffered."

# ============================================================================
# Tile clock pins and port registers' clock arrival
# ============================================================================

source $::env(PROJECT_ROOT)/flow/top/tile_clock.tcl
balance_tile_clock_pins 14.5
balance_top_to_tiles 14.5 [lsearch -inline -glob $::env(SLOW_LIB_FILES) *ekf_tile_slow.lib]

source $::env(PROJECT_ROOT)/flow/top/port_registers.tcl
balance_port_registers clk $::env(PORT_SKEW_TARGET) 14.5

# ============================================================================
# Timing repair
# ============================================================================

# repair_design checks the drivers' slew only (on the tile it found 18 violations where
# sign-off read 166 load pins, run 041), so the nets over the slew limit are split by
# location first.
set split 0
foreach net [eco_slew_nets $::env(REPORTS_DIR)/5_eco_slew_before.rpt] {
  incr split [eco_split_loads $net $::env(ECO_GROUP_LOADS) BUFx6f_ASAP7_75t_R eco_split_$split]
}
utl::info FLW 971 "ECO: $split buffers split the loads of the nets over the slew limit."

repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -max_wire_length $::env(TOP_MAX_WIRE_LENGTH)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal -skip_gate_cloning

# With both corners loaded, axi_clk's latency at the fast corner takes the slow corner's
# delays up to its gate, so its paths show hold misses that sign-off, one corner at a
# time, does not see; repairing them put about 2,000 buffers on the AXI paths (run 038).
# Here hold repair leaves the AXI paths alone. eco_hold.tcl repairs func hold again with
# the fast corner alone, on every path, and eco_shift.tcl repairs shift-mode hold.
set axi [get_clocks axi_clk]
set_false_path -hold -from $axi
set_false_path -hold -to $axi
# Hold repair keeps ECO_SETUP_MARGIN of setup: in run 051 it put an HB4xp67 (114 ps) on
# stub2_valid's path to clock gate _38940_, whose setup sign-off then read at -20.1 ps at
# SS while its hold stood 94 ps over at FF.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal
unset_path_exceptions -hold -from $axi
unset_path_exceptions -hold -to $axi

# Only new and changed cells move in legalisation.
proc unchanged_cell {inst} {
  set name [$inst getName]
  return [expr {[info exists ::before($name)] && $::before($name) eq [signature $inst]}]
}
eco_legalise unchanged_cell

# Nets whose pins changed, and every net of a cell that is new, resized or moved, get
# new global routes.
lassign [eco_touched_nets place_before pins_before] changed eco_nets
lappend touched {*}$eco_nets
set touched [lsort -unique $touched]
eco_destroy_wires $touched
utl::info FLW 961 "ECO: $changed cells new or changed, [llength $touched] nets with new global routes."
global_route -end_incremental

# The shift mode's hold repair (eco_shift.tcl) reads this database in a session of its
# own, with the placement and pins from before the ECO.
set snapshot [open $::env(RESULTS_DIR)/5_4_eco_snapshot.tcl w]
puts $snapshot [list array set ::place_before [array get place_before]]
puts $snapshot [list array set ::pins_before [array get pins_before]]
close $snapshot

unset_case_analysis [get_ports scan_en]
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_func.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

# ============================================================================
# post_cts.tcl : ekf_tile port budgets on the built tree, then repair
# ============================================================================

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================================
# Remote clock sinks
# ============================================================================

# The tree builder clusters no clock net of fewer than 200 sinks, so a clock gate's
# H-tree can leave a flop that is placed apart from its register on a distant leaf
# buffer (run 044: g_slot[0] g_register[20] value[16], 60 um away, read 95.2 ps of
# clock slew at TT against 60). Such flops get a tree buffer beside them, one for each
# cluster of them on a net.
set dbu          [[ord::get_db_block] getDbUnitsPerMicron]
set reach        [expr {$::env(TILE_CLOCK_REACH) * $dbu}]
set clock_buffer [lindex $::env(CTS_BUF_LIST) 0]
set clock_pins   [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == CLK"]
set clock_nets   [lsort -unique [lmap net [get_nets -of_objects $clock_pins] {get_full_name $net}]]

set remote_buffers 0
set remote_sinks   0
foreach net_name $clock_nets {
  set driver [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction == output"]
  if {$driver eq ""} {
    continue
  }
  lassign [[[sta::sta_to_db_pin $driver] getInst] getLocation] driver_x driver_y

  set clusters {}
  foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    lassign [$inst getLocation] x y
    if {![string match SDFH* [[$inst getMaster] getName]] || abs($x - $driver_x) + abs($y - $driver_y) <= $reach} {
      continue
    }
    set joined 0
    for {set index 0} {$index < [llength $clusters]} {incr index} {
      lassign [lindex $clusters $index 0] first_pin first_x first_y
      if {abs($x - $first_x) + abs($y - $first_y) <= $reach / 2} {
        lset clusters $index end+1 [list $pin $x $y]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend clusters [list [list $pin $x $y]]
    }
  }

  foreach cluster $clusters {
    set x [expr {[tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 1}]] / double([llength $cluster] * $dbu)}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 2}]] / double([llength $cluster] * $dbu)}]
    insert_buffer -load_pins [lmap sink $cluster {lindex $sink 0}] -buffer_cell $clock_buffer \
      -location [list $x $y] -buffer_name clock_reach_$remote_buffers -net_name clock_reach_${remote_buffers}_net
    [[sta::sta_to_db_pin [lindex $cluster 0 0]] getNet] setSigType CLOCK
    incr remote_buffers
    incr remote_sinks [llength $cluster]
  }
}
utl::info FLW 918 "Tile tree: $remote_buffers buffers beside $remote_sinks clock sinks over $::env(TILE_CLOCK_REACH) um from their driver."
estimate_parasitics -placement

# ============================================================================
# Spread clock leaves
# ============================================================================

# A leaf buffer whose flops spread wide drives a long net: in run 050 the leaf of
# g_slot[1].u_registers' clock gate _1588_ held 13 flops over 22 by 34 um, within the
# 30 um reach above, and sign-off read 84.9 ps of clock slew at TT against 60 at 16
# pins. Each leaf whose flops span more than TILE_CLOCK_LEAF_SPAN um (half perimeter)
# is cut in two across its longer side, and the far half gets a copy of the leaf
# buffer on the same parent net, so that no flop gets a deeper tree.
proc centroid {sinks} {
  set count [expr {double([llength $sinks])}]
  return [list [expr {round([tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / $count)}] \
               [expr {round([tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]] / $count)}]]
}

set leaf_span [expr {$::env(TILE_CLOCK_LEAF_SPAN) * $dbu}]
set clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == CLK"]
set leaf_nets  [lsort -unique [lmap pin $clock_pins {[[sta::sta_to_db_pin $pin] getNet] getName}]]
set block      [ord::get_db_block]
set split_leaves 0
foreach net_name $leaf_nets {
  set net [$block findNet $net_name]
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks [list $iterm {*}[[$iterm getInst] getLocation]]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [llength $sinks] < 4} {
    continue
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= $leaf_span} {
    continue
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sinks [lsort -integer -index $axis $sinks]
  set half  [expr {[llength $sinks] / 2}]
  set near  [lrange $sinks 0 [expr {$half - 1}]]
  set far   [lrange $sinks $half end]

  set parent [[$driver findITerm A] getNet]
  set copy_net [odb::dbNet_create $block clock_leaf_${split_leaves}_net]
  $copy_net setSigType CLOCK
  set copy [odb::dbInst_create $block [$driver getMaster] clock_leaf_$split_leaves]
  $copy setLocation {*}[centroid $far]
  $copy setPlacementStatus PLACED
  [$copy findITerm A] connect $parent
  [$copy findITerm Y] connect $copy_net
  foreach sink $far {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $copy_net
  }
  $driver setLocation {*}[centroid $near]
  incr split_leaves
}
utl::info FLW 919 "Tile tree: $split_leaves clock leaves over $::env(TILE_CLOCK_LEAF_SPAN) um cut in two."
estimate_parasitics -placement

# ============================================================================
# Spread nets
# ============================================================================

# Nets of many loads spread across the tile are split by location, one buffer for each
# group of at most SPLIT_GROUP_LOADS loads, before repair. Run 039 missed setup by
# 102.8 ps at sign-off on two such operand-select nets, and sign-off read 166 load pins
# over the slew limit where the flow's repair had found 18 drivers: repair_design judges
# a net at its driver. Split after the routed tile (run 042), the same nets moved from
# -102.8 to -66.8 ps; here the repair that follows sees the split.
source $::env(PROJECT_ROOT)/flow/common/eco.tcl
set split 0
set split_nets 0
foreach net [eco_spread_nets $::env(SPLIT_GROUP_LOADS) $::env(SPLIT_MIN_SPAN)] {
  incr split [eco_split_loads $net $::env(SPLIT_GROUP_LOADS) BUFx6f_ASAP7_75t_R split_$split_nets]
  incr split_nets
}
utl::info FLW 986 "Tile tree: $split buffers split the loads of $split_nets spread nets."
estimate_parasitics -placement

# ============================================================================
# Repair
# ============================================================================

repair_design_helper
repair_timing_helper
source $::env(PROJECT_ROOT)/flow/tile/regions.tcl
detailed_placement
check_placement -verbose

# ============================================================================
# post_cts.tcl : SRAM pins, tile branch and balance, then repair
# ============================================================================

# The nets from a clock net back through the tree's buffers to the root, in that order
proc clock_path_nets {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 1024} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|CLKBUF|HB)} [[$driver getMaster] getName]]} {
      return $nets
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
    lappend nets $net
  }
  return $nets
}

proc tree_root {net} {
  return [lindex [clock_path_nets $net] end]
}

# The leaf net of the flop nearest to a point among those on the given root clock
proc nearest_leaf {point_x point_y root for_name} {
  set best ""
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set leaf [[$inst findITerm CLK] getNet]
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $point_x) + abs($y - $point_y)}]
    if {($best eq "" || $distance < $best_distance) && [tree_root $leaf] eq $root} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 931 "Clock tree: no flop on [$root getName] for $for_name."
  }
  return $best
}

# Each SRAM gets a clock buffer of its own beside its clock pins, fed from the leaf net of
# the nearest flop on the same root clock. Hung straight on one leaf, the five stub
# buffers' ten clock pins loaded it with 250 fF and arrived 500 ps late.
set memory_index 0
# Distance from an SRAM's pin edge to its clock buffer: the floorplan's pin strip ends
# 5.5 um from the edge.
set ::memory_buffer_clearance 6.0
foreach entry $::memory_clock_pins {
  lassign $entry pin root_name
  set memory [$pin getInst]
  if {[info exists memory_net($memory)]} {
    $pin connect $memory_net($memory)
    continue
  }
  lassign [$pin getAvgXY] found pin_x pin_y
  set best [nearest_leaf $pin_x $pin_y [[ord::get_db_block] findNet $root_name] [$memory getName]]
  set memory_net($memory) [odb::dbNet_create [ord::get_db_block] clk_memory_$memory_index]
  $memory_net($memory) setSigType CLOCK
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL] clk_memory_$memory_index]
  # Level with the clock pin, past the pin strip that the floorplan keeps clear, so that
  # the buffer stands in no pin's way out (clk_memory_2 had no path, run 034).
  set box [$memory getBBox]
  set clear [expr {round($::memory_buffer_clearance * [[ord::get_db_block] getDbUnitsPerMicron])}]
  if {$pin_x > ([$box xMin] + [$box xMax]) / 2} {
    set buffer_x [expr {[$box xMax] + $clear}]
  } else {
    set buffer_x [expr {[$box xMin] - $clear - [[$buffer getMaster] getWidth]}]
  }
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $memory_net($memory)
  $pin connect $memory_net($memory)
  incr memory_index
}
utl::info FLW 932 "Clock tree: [llength $::memory_clock_pins] SRAM clock pins on $memory_index buffers from leaf nets."

# ============================================================================
# Tile branch
# ============================================================================

# Buffers added by hand and legalised with the rest
proc clock_buffer {name master location input output} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

set block    [ord::get_db_block]
set port_net [[$block findBTerm clk] getNet]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x   [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set core_y   [[$block getCoreArea] yMin]

# Only M7 crosses a tile, and it runs north, so the branch keeps to the channels. It climbs
# the centre channel to a hub between the two rows, and each row gets an H along its pin
# line, in the spine for the lower row and in the channel between the rows for the upper.
# Both rows are alike from the hub down, so the eight pins are balanced by construction.
set pin_xs {}
set pin_ys {}
foreach iterm $::tile_clock_pins {
  lassign [$iterm getAvgXY] found x y
  lappend pin_xs $x
  lappend pin_ys $y
}
set columns  [lsort -integer -unique $pin_xs]
set rows     [lsort -integer -unique $pin_ys]
set offset   5000
set centre_x [expr {([lindex $columns 0] + [lindex $columns end]) / 2}]
set west_x   [expr {([lindex $columns 0] + [lindex $columns 1]) / 2}]
set east_x   [expr {([lindex $columns 2] + [lindex $columns 3]) / 2}]
set lower_y  [expr {[lindex $rows 0] - $offset}]
set upper_y  [expr {[lindex $rows 1] - $offset}]
set hub_y    [expr {($lower_y + $upper_y) / 2}]

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

set trunk [clock_net clk_tiles_trunk]
set legs  [clock_net clk_tiles_rows]
set root  [clock_buffer clk_tiles_root BUFx12f_ASAP7_75t_SL [list $port_x $core_y] $port_net $trunk]
clock_buffer clk_tiles_hub BUFx16f_ASAP7_75t_SL [list $centre_x $hub_y] $trunk $legs

foreach row {lower upper} row_y [list $lower_y $upper_y] pin_y $rows {
  set row_net [clock_net clk_tiles_$row]
  clock_buffer clk_tiles_$row BUFx16f_ASAP7_75t_SL [list $centre_x $row_y] $legs $row_net
  foreach side {west east} side_x [list $west_x $east_x] {
    set side_net [clock_net clk_tiles_${row}_$side]
    clock_buffer clk_tiles_${row}_$side BUFx16f_ASAP7_75t_SL [list $side_x $row_y] $row_net $side_net
    foreach iterm $::tile_clock_pins x $pin_xs y $pin_ys {
      if {$y == $pin_y && ($side eq "west") == ($x < $centre_x)} {
        $iterm connect $side_net
      }
    }
  }
}
utl::info FLW 933 "Clock tree: tile branch from ([expr {$port_x / 1000.0}], [expr {$core_y / 1000.0}]) through a hub at ([expr {$centre_x / 1000.0}], [expr {$hub_y / 1000.0}])."

# ============================================================================
# Clock gates
# ============================================================================

# The tree builder clones clock gates to split their loads, and leaves the AXI clock gate's
# clone with its clock pin open. Each such clone takes the leaf net of the nearest free
# flop, which arrives with its original's. Joined to the original's own leaf net, far
# away, its clock pin was 150 ps late.
set rejoined 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [[$inst findITerm CLK] getNet] ne "NULL"} {
    continue
  }
  set original [$block findInst [regsub {^clone_[0-9]+_} [$inst getName] {}]]
  if {$original eq "NULL" || $original eq $inst || [[$original findITerm CLK] getNet] eq "NULL"} {
    utl::error FLW 936 "Clock tree: clock gate [$inst getName] has no clock."
  }
  lassign [$inst getLocation] x y
  [$inst findITerm CLK] connect [nearest_leaf $x $y $port_net [$inst getName]]

  # Its loads hang on its output unbuffered, which took 174 ps through an ICGx1. A root
  # buffer takes them over, as on the original's tree.
  set gated [[$inst findITerm GCLK] getNet]
  set root_net [clock_net clk_clone_root_$rejoined]
  set loads [lsearch -all -inline -not -exact [$gated getITerms] [$inst findITerm GCLK]]
  clock_buffer clk_clone_root_$rejoined BUFx12f_ASAP7_75t_SL [list $x $y] $gated $root_net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $root_net
  }
  incr rejoined
}
utl::info FLW 937 "Clock tree: $rejoined cloned clock gates joined to their originals' clock and buffered."

# ============================================================================
# Balance against the tiles' registers
# ============================================================================

# The tiles' registers see the clock their own insertion after the pin. It is taken as the
# middle of the shortest and longest clock-tree paths in the tile's slow view.
proc clock_tree_path {text kind} {
  set start [string first "pin(\"clk\")" $text]
  set start [string first $kind $text $start]
  if {$start < 0 || ![regexp -start $start {values\("([0-9.]+)"\)} $text -> value]} {
    utl::error FLW 934 "Clock tree: no $kind on the tile view's clk pin."
  }
  return $value
}

set tile_view [lsearch -inline -glob $::env(SLOW_LIB_FILES) *ekf_tile_slow.lib]
set file [open $tile_view]
set text [read $file]
close $file
set tile_insertion [expr {([clock_tree_path $text min_clock_tree_path] + [clock_tree_path $text max_clock_tree_path]) / 2.0}]

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc delay_chain {name count loads} {
  set block [ord::get_db_block]
  set input [[lindex $loads 0] getNet]
  set location [[lindex $loads 0] getAvgXY]
  for {set index 0} {$index < $count} {incr index} {
    set output [odb::dbNet_create $block ${name}_$index]
    $output setSigType CLOCK
    clock_buffer ${name}_$index BUFx12f_ASAP7_75t_SL [lrange $location 1 2] $input $output
    set input $output
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
}

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set register_pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == CLK"]
set tile_pins     [get_pins -of_objects [get_cells -filter "ref_name == ekf_tile"] -filter "name == clk"]
set step 14.5

# Free and gated registers, reported apart, since the tree builder balances a clock
# gate's own pin against the free registers.
estimate_parasitics -placement
set free_pins  {}
set gated_pins {}
foreach pin $register_pins {
  if {[tree_root [[sta::sta_to_db_pin $pin] getNet]] eq $port_net} {
    lappend free_pins $pin
  } else {
    lappend gated_pins $pin
  }
}
set free  [mean_arrival $free_pins]
set gated [mean_arrival $gated_pins]
utl::info FLW 939 [format "Clock tree: %d free registers at %.1f ps, %d gated at %.1f ps." \
  [llength $free_pins] $free [llength $gated_pins] $gated]

# Each leaf net of free registers, with no clock gate on it, gets buffers between its
# driver and its loads, one for each step by which its own registers' mean lies before
# the gated registers' mean. One count for every leaf (run 058) left the free leaves'
# spread as it was and put port registers on late leaves 128 ps after the mean, past
# sign-off's 5% of the period, with 161 ps of setup lost at the stream readies.
set leaf_pins [dict create]
foreach pin $free_pins {
  dict lappend leaf_pins [[sta::sta_to_db_pin $pin] getNet] $pin
}
set delayed 0
set buffers 0
dict for {leaf pins} $leaf_pins {
  set count [expr {max(0, int(round(($gated - [mean_arrival $pins]) / $step)))}]
  set loads {}
  set gate_on_leaf 0
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gate_on_leaf 1
    }
    lappend loads $iterm
  }
  if {$count > 0 && !$gate_on_leaf} {
    delay_chain clk_free_delay_$delayed $count $loads
    incr delayed
    incr buffers $count
  }
}
estimate_parasitics -placement
utl::info FLW 941 [format "Clock tree: %d of %d free leaf nets delayed by %d buffers, free registers now at %.1f ps." \
  $delayed [dict size $leaf_pins] $buffers [mean_arrival $free_pins]]

for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set registers [mean_arrival $register_pins]
  set tiles     [mean_arrival $tile_pins]
  set offset    [expr {$registers - $tiles - $tile_insertion}]
  set count     [expr {int(round($offset / $step))}]
  set arrivals  {}
  foreach pin $tile_pins {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  utl::info FLW 935 [format "Clock tree: top registers at %.1f ps, tile pins at %.1f ps (spread %.1f ps), tile insertion %.1f ps, %d delay buffers." \
    $registers $tiles $spread $tile_insertion $count]
  if {$count > 0} {
    delay_chain clk_tiles_delay_$round $count [list [$root findITerm A]]
  } elseif {$count < 0} {
    set loads {}
    foreach iterm [$port_net getITerms] {
      if {[$iterm getInst] ne $root} {
        lappend loads $iterm
      }
    }
    delay_chain clk_top_delay_$round [expr {-$count}] $loads
  } else {
    break
  }
}

# ============================================================================
# AXI clock gate
# ============================================================================

# The AXI registers hang on a tree of their own below u_axi_clock_gate, which the tree
# builder feeds from a leaf of the core tree, so they see the clock that tree's insertion
# after the core registers: 185 ps in the flow's view in run 058, with 3,000 hold misses
# between the two domains that ran hold repair out of buffers (RSZ-0060). The gate takes
# its clock from the net on its path from clk whose arrival brings the AXI registers'
# mean nearest the core registers'.
proc net_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      return [get_property $pin arrival_max_rise]
    }
  }
  return 0.0
}

set axi_gate [$block findInst u_axi_clock_gate.u_cell]
if {$axi_gate eq "NULL"} {
  utl::error FLW 942 "Clock tree: no AXI clock gate u_axi_clock_gate.u_cell."
}
set axi_gate_pin [$axi_gate findITerm CLK]
set axi_register_pins [get_pins -of_objects [all_registers -clock axi_clk -cells] -filter "name == CLK"]
set core_register_pins [get_pins -of_objects [all_registers -clock clk -cells] -filter "name == CLK"]
if {[llength $axi_register_pins] == 0 || [llength $core_register_pins] == 0} {
  utl::error FLW 943 "Clock tree: no AXI or core registers found for the AXI clock gate."
}
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set gate_arrival [get_property [get_pins "[$axi_gate getName]/CLK"] arrival_max_rise]
  set axi_mean     [mean_arrival $axi_register_pins]
  set core_mean    [mean_arrival $core_register_pins]
  set best ""
  set best_error [expr {abs($axi_mean - $core_mean)}]
  foreach net [lrange [clock_path_nets [$axi_gate_pin getNet]] 1 end] {
    set error [expr {abs($axi_mean - ($gate_arrival - [net_arrival $net]) - $core_mean)}]
    if {$error < $best_error - $step} {
      set best $net
      set best_error $error
    }
  }
  utl::info FLW 944 [format "Clock tree: AXI registers at %.1f ps, core registers at %.1f ps, AXI gate clock at %.1f ps%s." \
    $axi_mean $core_mean $gate_arrival [expr {$best eq "" ? "" : ", fed from [$best getName]"}]]
  if {$best eq ""} {
    break
  }
  $axi_gate_pin disconnect
  $axi_gate_pin connect $best
}
estimate_parasitics -placement

# ============================================================================
# Spread nets
# ============================================================================

# Nets of many loads across the spine are split by location before repair, as in the
# tile. Sign-off read 130 load pins over the slew limit in run 040 (808 ps at
# core_open_axi's D pin), where the flow's repair, which judges a net at its driver,
# had seen few.
source $::env(PROJECT_ROOT)/flow/common/eco.tcl
set split 0
set split_nets 0
foreach net [eco_spread_nets $::env(SPLIT_GROUP_LOADS) $::env(SPLIT_MIN_SPAN)] {
  incr split [eco_split_loads $net $::env(SPLIT_GROUP_LOADS) BUFx6f_ASAP7_75t_R split_$split_nets]
  incr split_nets
}
utl::info FLW 986 "Top tree: $split buffers split the loads of $split_nets spread nets."
estimate_parasitics -placement

# Sign-off read 40 feeder outputs at 320 to 451 ps of slew at SS in run 046, each an
# inverter driving a tile pin up to 220 um away that the flow's estimate passed. Nets
# longer than TOP_MAX_WIRE_LENGTH are buffered whatever their estimated slew.
# The clock nets are kept out of it: in run 051 it buffered two long tree nets below
# clkbuf_3_0_0_clk and clkbuf_3_5_0_clk (wire10783, wire10782), which put about 40 ps at
# SS on the leaves below them after the tree had been balanced.
set clock_nets [lmap net [$block getNets] {expr {[$net getSigType] eq "CLOCK" ? [$net getName] : [continue]}}]
set_dont_touch [get_nets $clock_nets]
repair_design -verbose -slew_margin $::env(SLEW_MARGIN) -max_wire_length $::env(TOP_MAX_WIRE_LENGTH)
unset_dont_touch [get_nets $clock_nets]

source $::env(PROJECT_ROOT)/flow/common/post_cts.tcl

# ============================================================================
# Hold, once more
# ============================================================================

# With both corners loaded, the AXI clock's latency mixes the slow corner into the fast
# one, so the AXI paths show no setup room and hold repair stops early (RSZ-0064). One
# corner at a time, as sign-off times them, they keep over 30 ps of setup, so hold is
# repaired once more without that guard.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -allow_setup_violations
detailed_placement
check_placement -verbose

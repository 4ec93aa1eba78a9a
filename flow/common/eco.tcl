# ============================================================================
# eco.tcl : what an ECO on a routed database changed, and the wires it removes
# ============================================================================

# Pins of a net, to find the nets whose connections an ECO changes. A cell's changed
# connections alone would reroute every net of a tile whose one pin moved to a new net.
proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

# Master, place and orientation of a cell
proc eco_placement {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Every cell's placement and every net's pins, before any change, into the caller's
# arrays of the given names
proc eco_snapshot {place_var pins_var} {
  upvar 1 $place_var place $pins_var pins
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set place([$inst getName]) [eco_placement $inst]
  }
  foreach net [$block getNets] {
    set pins([$net getName]) [eco_net_pins $net]
  }
}

# The nets to reroute: those whose pins changed, and every net of a cell that is new,
# resized or moved. Returns the count of such cells and the nets.
proc eco_touched_nets {place_var pins_var} {
  upvar 1 $place_var place $pins_var pins
  set block [ord::get_db_block]
  set touched {}
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists place($name)] && $place($name) eq [eco_placement $inst]} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend touched $net
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] ni {POWER GROUND} && (![info exists pins($name)] || $pins($name) ne [eco_net_pins $net])} {
      lappend touched $net
    }
  }
  return [list $changed [lsort -unique $touched]]
}

proc eco_destroy_wires {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Legalise only new and changed cells: every placed cell for which the command prefix
# $unchanged returns 1 is locked around the detailed placer.
proc eco_legalise {unchanged} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [{*}$unchanged $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Nets with a pin over its slew limit, from the timer as it stands
proc eco_slew_nets {report} {
  report_check_types -max_slew -violators -no_line_splits > $report
  set nets {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {![string match *VIOLATED* $line]} {
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins -quiet [lindex $line 0]]]
    if {$net eq ""} {
      utl::error FLW 985 "ECO: no net found for slew report line '$line'."
    }
    lappend nets [get_full_name $net]
  }
  close $file
  return [lsort -unique $nets]
}

# Loads of a net split by location into groups of at most $limit, halving the longer
# side each time
proc eco_load_groups {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [eco_load_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [eco_load_groups [lrange $sorted $half end] $limit]]
}

# A buffer for each group of a net's loads, placed at the group's centre, so that the
# driver sees a few short branches in place of one long tree
proc eco_split_loads {net_name limit buffer_cell prefix} {
  set loads {}
  foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    lappend loads [list $pin $x $y]
  }
  if {[llength $loads] <= $limit} {
    return 0
  }
  set index 0
  foreach group [eco_load_groups $loads $limit] {
    set xs [lmap load $group {lindex $load 1}]
    set ys [lmap load $group {lindex $load 2}]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2000.0}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2000.0}]
    insert_buffer -net [get_nets $net_name] -load_pins [lmap load $group {lindex $load 0}] \
      -buffer_cell $buffer_cell -location [list $x $y] -buffer_name ${prefix}_$index \
      -net_name ${prefix}_${index}_net
    incr index
  }
  return $index
}

# Parasitics for the nets that the ECO added or changed. Every net gets a placement
# estimate, and sign-off's extraction then goes back on every net that the ECO left
# alone, so that no net is timed without wires before the route.
proc eco_estimate_changed {nets spef_dir work_dir {estimate -placement}} {
  set list $work_dir/eco_changed_nets.txt
  set file [open $list w]
  foreach net $nets {
    puts $file [$net getName]
  }
  close $file
  estimate_parasitics $estimate
  foreach {corner name} {slow SS fast FF} {
    exec python3 $::env(PROJECT_ROOT)/flow/common/spef_without.py \
      $spef_dir/$name.spef $list $work_dir/eco_$name.spef >@ stdout
    read_spef -corner $corner $work_dir/eco_$name.spef
  }
}

# The func mode's constraints in an ECO session on the routed top: the flow's SDC with
# the tree built, the platform's derates and scan_en held low. With both corners loaded,
# axi_clk's latency mixes them (a generated clock, 'signoff help closing'), so the paths
# from and to it are taken out of this session's repair for the checks in $checks
# ("-hold" for hold alone, "" for setup and hold) and left to sign-off's figures, which
# time one corner at a time. These are the repair session's settings, not constraints
# of the design: the SDC that sign-off reads is the flow's, unchanged.
proc eco_func_constraints {sdc checks} {
  set ::clock_tree_built 1
  read_sdc $sdc
  if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
    source $::env(PLATFORM_DIR)/derate.tcl
  }
  set_propagated_clock [all_clocks]
  set_case_analysis 0 [get_ports scan_en]
  set axi [get_clocks axi_clk]
  set_false_path {*}$checks -from $axi
  set_false_path {*}$checks -to $axi
}

# Signal nets with more than $limit loads spread over more than $span_um (the larger side
# of the loads' bounding box), clock nets left out. Such a net is one long tree whose far
# loads see its whole wire: run 039's operand selects had 63 and 51 loads behind one
# buffer and 119 and 81 ps of wire.
proc eco_spread_nets {limit span_um} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL RESET SCAN}} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] <= $limit} {
      continue
    }
    set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
                        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($units)}]
    if {$span > $span_um} {
      lappend nets [$net getName]
    }
  }
  return $nets
}

# The clock buffers that flow/top/post_cts.tcl builds by hand name their output nets as
# themselves, which Verilog does not allow in one module (Verilator stopped on
# clk_free_delay_0_0 in the scan flush of run 036's top), and which left 323 nets without
# parasitics in sign-off's extraction of run 045's top. Each such net takes a suffix.
# So does a net that bears the name of a port it no longer reaches: run 053's ECO gave
# scan_out[13] a buffer of its own, and the net named scan_out[13] that now fed that
# buffer was written as the port's own wire, so that the netlist looped the buffer onto
# its input and sign-off's gate-level bench failed every test.
proc rename_clashing_nets {block} {
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    set port [$block findBTerm $name]
    set clashes_port [expr {$port ne "NULL" && [$port getNet] ne $net}]
    if {[$block findInst $name] eq "NULL" && !$clashes_port} {
      continue
    }
    set new_name "${name}_net"
    for {set index 1} {[$block findNet $new_name] ne "NULL" || [$block findInst $new_name] ne "NULL"} {incr index} {
      set new_name "${name}_net$index"
    }
    $net rename $new_name
    incr renamed
  }
  return $renamed
}

# Repeaters on a clock net's long branches. Each load farther than $reach_um from the
# driver gets buffers spaced evenly on the straight line back to the driver, inserted from
# the load's side. Repair leaves clock nets alone.
proc eco_clock_repeaters {net_name reach_um buffer_cell prefix} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set net [[ord::get_db_block] findNet $net_name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    utl::error FLW 979 "Clock repeaters: $net_name has no driver."
  }
  lassign [$driver getAvgXY] found dx dy
  set inserted 0
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} {
      continue
    }
    lassign [$iterm getAvgXY] found lx ly
    set distance [expr {(abs($lx - $dx) + abs($ly - $dy)) / double($dbu)}]
    set count [expr {int(ceil($distance / $reach_um)) - 1}]
    # insert_buffer appends a number to the name, so the next load is found by connection
    set load $iterm
    for {set index 1} {$index <= $count} {incr index} {
      set fraction [expr {double($index) / ($count + 1)}]
      set x [expr {($lx + ($dx - $lx) * $fraction) / $dbu}]
      set y [expr {($ly + ($dy - $ly) * $fraction) / $dbu}]
      set name ${prefix}_$inserted
      set load_pin [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
      insert_buffer -load_pins $load_pin -buffer_cell $buffer_cell \
        -location [list $x $y] -buffer_name $name -net_name ${name}_net
      set buffer ""
      foreach other [[$load getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set buffer [$other getInst]
        }
      }
      if {$buffer eq "" || [[$buffer getMaster] getName] ne $buffer_cell} {
        utl::error FLW 978 "Clock repeaters: no buffer found ahead of [[$load getInst] getName]."
      }
      set load [$buffer findITerm A]
      incr inserted
    }
  }
  return $inserted
}

# An output port that shares its net with logic gets a buffer of its own beside the
# port, which then drives the port alone. The port keeps its net, and the driver and the
# other loads move to a new one: moved off its net instead (run 053), the port left a net
# of its own name inside, which the netlist wrote as the port's wire. Returns 1 if a
# buffer went in.
proc eco_buffer_output_port {bterm buffer_cell name} {
  set block [ord::get_db_block]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [llength [$net getBTerms]] == 1 &&
      [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    return 0
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set master [[ord::get_db] findMaster $buffer_cell]
  set buffer [odb::dbInst_create $block $master $name]
  set inner_net [odb::dbNet_create $block ${name}_in]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $inner_net
  }
  [$buffer findITerm A] connect $inner_net
  [$buffer findITerm Y] connect $net
  return 1
}

# The cells of one clock delay chain, from its input to its output, given the first
# cell: each next cell is the only load of the one before.
proc eco_chain_cells {first} {
  set cells [list $first]
  set inst $first
  while {1} {
    set output [[$inst findITerm Y] getNet]
    set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
      break
    }
    set next [[lindex $loads 0] getInst]
    if {[[$next getMaster] getName] ne [[$first getMaster] getName] || [$next findITerm Y] eq "NULL"} {
      break
    }
    lappend cells $next
    set inst $next
  }
  return $cells
}

# Cells spread over a grid of $columns columns $pitch_x um apart and rows $pitch_y um
# apart, centred on the cells' mean place and kept in their chain order, so that the
# current of a chain of buffers that switch on every edge is drawn through several rails
# and straps. The placer then legalises them.
proc eco_spread_cells {cells columns pitch_x pitch_y} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set xs [lmap inst $cells {lindex [$inst getLocation] 0}]
  set ys [lmap inst $cells {lindex [$inst getLocation] 1}]
  set count [llength $cells]
  set rows [expr {($count + $columns - 1) / $columns}]
  set x0 [expr {[tcl::mathop::+ {*}$xs] / $count - ($columns - 1) * $pitch_x * $dbu / 2.0}]
  set y0 [expr {[tcl::mathop::+ {*}$ys] / $count - ($rows - 1) * $pitch_y * $dbu / 2.0}]
  set index 0
  foreach inst $cells {
    set row [expr {$index / $columns}]
    set column [expr {$row % 2 ? $columns - 1 - $index % $columns : $index % $columns}]
    $inst setLocation [expr {round($x0 + $column * $pitch_x * $dbu)}] [expr {round($y0 + $row * $pitch_y * $dbu)}]
    $inst setPlacementStatus PLACED
    incr index
  }
}

# A clock leaf whose register clock pins see more than $limit_ps of slew (slow corner)
# takes a larger driver, and each register over the limit moves halfway towards it. Only
# the leaf net and the moved registers' nets change: a new buffer on the leaf's parent
# would put a placement estimate on a tree net, and the estimates ran up to 48 ps from
# sign-off's extraction on the top's clock trunks. Returns the number of leaves mended.
proc eco_mend_slow_leaves {limit_ps driver_cell} {
  set block [ord::get_db_block]
  set slow [dict create]
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == CLK"] {
    if {[get_property $pin slew_max] > $limit_ps} {
      set iterm [sta::sta_to_db_pin $pin]
      dict lappend slow [[$iterm getNet] getName] [$iterm getInst]
    }
  }
  set master [[ord::get_db] findMaster $driver_cell]
  set mended 0
  dict for {net_name registers} $slow {
    set driver ""
    foreach iterm [[$block findNet $net_name] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      utl::warn FLW 1001 "ECO: clock leaf $net_name over $limit_ps ps of slew is not driven by a buffer; left as it is."
      continue
    }
    $driver swapMaster $master
    lassign [$driver getLocation] x0 y0
    foreach register $registers {
      lassign [$register getLocation] x y
      $register setLocation [expr {($x + $x0) / 2}] [expr {($y + $y0) / 2}]
      $register setPlacementStatus PLACED
    }
    incr mended
  }
  return $mended
}

# Buffers that timing repair put on clock nets (named wire*), each moved up one level of
# the tree: its input leaves its driver's output for that driver's own input net, so the
# leaves below it no longer carry a stage that the tree's balance did not count. Returns
# the names of the buffers moved.
proc eco_lift_repair_clock_buffers {} {
  set block [ord::get_db_block]
  set lifted {}
  foreach inst [$block getInsts] {
    if {![string match wire* [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    set input_iterm [$inst findITerm A]
    set input [$input_iterm getNet]
    if {$output eq "NULL" || $input eq "NULL" || [$output getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      utl::warn FLW 1011 "ECO: repair buffer [$inst getName] on a clock net is not driven by a clock buffer; left as it is."
      continue
    }
    set parent [[$driver findITerm A] getNet]
    $input_iterm disconnect
    $input_iterm connect $parent
    lappend lifted [$inst getName]
  }
  return $lifted
}

# Every signal net's wires removed, so that the detailed route starts again from every
# net's global route. Returns the number of nets.
# Detailed route of every net without wires, as after an ECO's incremental global route.
# An ECO's route can stop with DRT-1231 on a pin that it did not touch, whose access
# point was lost beside the new cells (runs 040, 041 and 055). The router names the pin
# in its log, which is caught here; the wires of every signal net on that pin's
# instance (clock and supply nets aside) are removed and the route starts again, at
# most $attempts times in all. Returns the attempt that routed, or 0 if every attempt
# stopped on DRT-1231; any other stop is raised again.
proc eco_detailed_route {block attempts args} {
  for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$args} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
      return $attempt
    }
    set pins [lmap {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {set pin}]
    if {![llength $pins]} {
      error $message
    }
    set cleared {}
    foreach pin $pins {
      set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        utl::error FLW 1033 "ECO route: no instance '$inst_name' for the pin that DRT-1231 named."
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          lappend cleared [$net getName]
        }
      }
    }
    utl::warn FLW 1032 "ECO route: attempt $attempt stopped on DRT-1231 at [join $pins {, }]; the wires of [llength $cleared] nets removed ($cleared)."
  }
  return 0
}

proc eco_destroy_signal_wires {block} {
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  return $destroyed
}

# ============================================================================
# eco_mend.tcl : mends on the routed top, timed on sign-off's extraction
# ============================================================================

# Procedures for the last ECO stage (eco_fix.tcl), each for one class that sign-off left
# open on run 053's top. They run before its hold repair, with every unchanged net on
# sign-off's extraction, so each one judges what sign-off judged.

source $::env(PROJECT_ROOT)/flow/top/port_registers.tcl
source $::env(PROJECT_ROOT)/flow/top/tile_clock.tcl

# ============================================================================
# Late port registers
# ============================================================================

# The clock gates behind which a port register arrives more than $bound - $margin ps after
# the mean arrival over every register on $clock (slowest corner). Run 053: 243 of 682
# port registers were late at sign-off, up to 64.9 ps against 47.2 ps, nearly all of them
# behind the stub buffers' word-group gates, ICGx1 in LVT, all four fed from one leaf.
proc late_port_gates {clock margin} {
  set mean [clock_mean_arrival $clock]
  set bound [expr {0.05 * [get_property [get_clocks $clock] period]}]
  set gates [dict create]
  foreach entry [port_register_arrivals $clock] {
    lassign $entry pin arrival
    if {$arrival - $mean <= $bound - $margin} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    for {set depth 0} {$depth < 10} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      if {[string match ICG* [[$driver getMaster] getName]]} {
        dict set gates [$driver getName] 1
        break
      }
      set input [$driver findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
  }
  return [dict keys $gates]
}

# Each such gate takes $master. In a timer session on run 053's final database with
# sign-off's extraction at SS, ICGx2 in SLVT in place of ICGx1 in LVT at the four word-group
# gates took the late port registers from 258 to 107 (the session's own count, against
# sign-off's 243).
proc eco_fast_late_gates {clock margin master} {
  set gates [late_port_gates $clock $margin]
  foreach name $gates {
    replace_cell $name $master
  }
  return $gates
}

# Each of the given gates whose clock comes from a buffer takes that buffer's input net
# instead: the gate's clock skips one level of the tree. Returns the gates moved. In run
# 060, on sign-off's extraction of the routed top after its first ECO, 116 of 680 port
# registers stood over the bound at SS, up to 55.4 ps, all behind two of the stub
# buffers' word-group gates on one leaf (clkbuf_leaf_91_clk, 36 um of wire from the
# farther gate), whose clock pins arrived 38 ps after that leaf's input. The faster gate
# cell alone gained 8 ps there.
proc eco_advance_gates {gates} {
  set block [ord::get_db_block]
  set moved {}
  foreach name $gates {
    set clock_pin [[$block findInst $name] findITerm CLK]
    set leaf [$clock_pin getNet]
    set driver ""
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set input [[$driver findITerm A] getNet]
    $clock_pin disconnect
    $clock_pin connect $input
    lappend moved $name
  }
  return $moved
}

# ============================================================================
# Repeaters on long detours
# ============================================================================

# The block nearest to the straight box between two points that separates them: both
# points lie beyond opposite edges of it, on one axis, and the box overlaps it on the
# other. Returns the block's box and the axis ("y" when one point is below it and the
# other above), or an empty list.
proc separating_block {x0 y0 x1 y1} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set bx0 [$box xMin]
    set by0 [$box yMin]
    set bx1 [$box xMax]
    set by1 [$box yMax]
    set x_overlap [expr {min($x0, $x1) < $bx1 && max($x0, $x1) > $bx0}]
    set y_overlap [expr {min($y0, $y1) < $by1 && max($y0, $y1) > $by0}]
    if {$x_overlap && min($y0, $y1) <= $by0 && max($y0, $y1) >= $by1} {
      return [list $bx0 $by0 $bx1 $by1 y]
    }
    if {$y_overlap && min($x0, $x1) <= $bx0 && max($x0, $x1) >= $bx1} {
      return [list $bx0 $by0 $bx1 $by1 x]
    }
  }
  return {}
}

# A repeater whose input is over $limit_ps of slew at the slow corner, driven across a
# block from the far side, moves into the channel beside the block that gives the
# shorter detour, $clearance_um off its edge, halfway between its driver and its load.
# Run 053: the repeater wire24723 stood at the scan net's Steiner point in the channel
# between the tile rows, and its input was routed 228 um round tile r0_c1 (472.1 ps).
# Returns the names of the repeaters moved.
proc eco_repeaters_round_blocks {limit_ps clearance_um} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set clearance [expr {round($clearance_um * $dbu)}]
  set moved {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ BUF*"] -filter "direction == input"] {
    if {[get_property $pin slew_max] <= $limit_ps} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set repeater [$iterm getInst]
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [$driver getLocation] dx dy
    # The repeater goes between its driver and the first of its own loads.
    set lx ""
    foreach load [[[$repeater findITerm Y] getNet] getITerms] {
      if {[$load isInputSignal]} {
        lassign [$load getAvgXY] found lx ly
        break
      }
    }
    if {$lx eq ""} {
      continue
    }
    set block [separating_block $dx $dy $lx $ly]
    if {![llength $block]} {
      utl::warn FLW 1020 "ECO mend: [$repeater getName] is over $limit_ps ps of slew with no block between its driver and its load; left as it is."
      continue
    }
    lassign $block bx0 by0 bx1 by1 axis
    if {$axis eq "y"} {
      set left [expr {$bx0 - $clearance}]
      set right [expr {$bx1 + $clearance}]
      set x [expr {abs($dx - $left) + abs($lx - $left) <= abs($dx - $right) + abs($lx - $right) ? $left : $right}]
      set y [expr {($dy + $ly) / 2}]
    } else {
      set below [expr {$by0 - $clearance}]
      set above [expr {$by1 + $clearance}]
      set y [expr {abs($dy - $below) + abs($ly - $below) <= abs($dy - $above) + abs($ly - $above) ? $below : $above}]
      set x [expr {($dx + $lx) / 2}]
    }
    $repeater setLocation [expr {round($x)}] [expr {round($y)}]
    $repeater setPlacementStatus PLACED
    lappend moved [$repeater getName]
  }
  return $moved
}

# ============================================================================
# Drivers across a block from their loads
# ============================================================================

# The nets that the router's report names, one list a violation
proc drc_report_nets {report} {
  if {![file exists $report]} {
    utl::error FLW 1021 "ECO mend: the router's report $report is missing."
  }
  set violations {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      set nets {}
      foreach source [split [string trim $sources]] {
        if {[string match net:* $source]} {
          lappend nets [string range $source 4 end]
        }
      }
      lappend violations $nets
    }
  }
  close $file
  return $violations
}

# A buffer or inverter named in the router's report whose loads all stand across a block
# from it moves beside its loads, so that its net no longer crosses the block and drops to
# the block's pin layer at the block's pin edge. Run 053: place9551 stood at x 87.1 um,
# left of disk 3's stub buffer SRAM (90.0 to 98.4 um), and its loads at 104.4 and 104.8 um;
# its net met the SRAM's read_data[62] pin in an M4 end-of-line keep-out. Returns the
# names of the cells moved.
proc eco_pull_drivers_across_blocks {report} {
  set block [ord::get_db_block]
  set moved {}
  foreach nets [drc_report_nets $report] {
    foreach name $nets {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        utl::warn FLW 1022 "ECO mend: net $name of the router's report is not in the database."
        continue
      }
      set driver ""
      set loads {}
      set on_block 0
      foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
          set on_block 1
        } elseif {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
          lappend loads [$iterm getInst]
        }
      }
      if {$on_block || $driver eq "" || ![llength $loads] ||
          ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
        continue
      }
      lassign [$driver getLocation] dx dy
      set xs [lmap inst $loads {lindex [$inst getLocation] 0}]
      set ys [lmap inst $loads {lindex [$inst getLocation] 1}]
      set lx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
      set ly [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
      if {![llength [separating_block $dx $dy $lx $ly]]} {
        continue
      }
      $driver setLocation $lx $ly
      $driver setPlacementStatus PLACED
      lappend moved [$driver getName]
    }
  }
  return [lsort -unique $moved]
}

# ============================================================================
# Delay buffers taken out
# ============================================================================

# The buffer that drives $net goes when its name matches $pattern: its loads move to its
# input net. Returns the buffer's name and that net, or an empty name and $net.
proc eco_bypass_driver {net pattern} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match $pattern [$driver getName]]} {
    return [list "" $net]
  }
  set input [[$driver findITerm A] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $driver} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  set name [$driver getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  return [list $name $input]
}

# ============================================================================
# Port delay chains that now make their registers late
# ============================================================================

# The ECO's port delay chains (port_registers.tcl) were sized on estimated clock wires.
# On sign-off's extraction of run 053, the six buffers of chain 5 put its one register,
# g_disk[4].u_stub_buffer.word_valid, 69.5 ps after the mean. A late register behind such
# a chain loses the chain's last buffers, one for each $step_ps that it stands over
# $bound - $margin: the buffer's loads go to its input net and the buffer goes. Returns
# the names of the buffers removed.
proc eco_shorten_port_delay_chains {clock margin step_ps} {
  set block [ord::get_db_block]
  set mean [clock_mean_arrival $clock]
  set bound [expr {0.05 * [get_property [get_clocks $clock] period]}]
  # The worst register on each clock net decides for the net.
  set worst [dict create]
  foreach entry [port_register_arrivals $clock] {
    lassign $entry pin arrival
    set over [expr {$arrival - $mean - ($bound - $margin)}]
    set name [[[sta::sta_to_db_pin $pin] getNet] getName]
    if {$over > 0 && (![dict exists $worst $name] || [dict get $worst $name] < $over)} {
      dict set worst $name $over
    }
  }
  set removed {}
  dict for {name over} $worst {
    set net [$block findNet $name]
    set count [expr {int(ceil($over / $step_ps))}]
    for {set index 0} {$index < $count} {incr index} {
      lassign [eco_bypass_driver $net port_clock_delay_*] name net
      if {$name eq ""} {
        break
      }
      lappend removed $name
    }
  }
  return $removed
}

# ============================================================================
# Hold margin on paths from the tiles
# ============================================================================

# Clock pins of the top's sequential cells that a tile's output reaches through
# combinational cells only: registers, lockup latches and clock gates, each known by its
# clock pin CLK, which no combinational cell of the library has. Flat timing of run 053 (both netlists, each with its own extraction) read
# hold 14.8 ps worse on such paths than the top's own run with the tile's timing views:
# -4.5 ps at FF against +10.3 ps, from u_tile_r0_c1's trk_out_data to
# u_collector.entry[1]. Their capture clocks take a hold uncertainty of their own in the
# fix stage and the last ECO, which replaces the SDC's on those pins. The database escapes
# the brackets of a register's name, which get_pins then reads as a pattern that matches
# nothing: the names are returned without the escapes.
#
# Up to run 060 the search stopped at registers only (SDF*, DFF*) and passed through a
# lockup latch as if it were logic, so flat timing of run 060's final top read hold
# -5.8 ps at FF from u_tile_r0_c2's trk_out_data[25] to scan_lockup_9's D, a latch that
# had no margin.
proc is_sequential_endpoint {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL"}]
}

proc tile_fed_register_clock_pins {} {
  set found [dict create]
  set frontier {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match u_tile_* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND CLOCK}} {
        lappend frontier [$iterm getNet]
      }
    }
  }
  set seen [dict create]
  for {set depth 0} {$depth < 30 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
          continue
        }
        if {[is_sequential_endpoint $inst]} {
          dict set found "[string map {\\ {}} [$inst getName]]/CLK" 1
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return [dict keys $found]
}

# The hold uncertainty of the tile-fed registers in an ECO session. A name that get_pins
# does not find stops the stage, since the uncertainty would silently miss that register.
proc eco_tile_fed_hold_uncertainty {uncertainty_ps} {
  set names [tile_fed_register_clock_pins]
  set pins [get_pins -quiet $names]
  if {[llength $pins] != [llength $names]} {
    utl::error FLW 1053 "ECO: [llength $pins] of [llength $names] registers fed by the tiles found by name."
  }
  set_clock_uncertainty -hold $uncertainty_ps $pins
  # The uncertainty sits on the capture clock pin, so it would also bind the registers' scan
  # hops, which no tile drives. In run 060's fix stage it put 655 of 871 hold buffers on
  # scan hops between the collector's entries, in the channel above the spine, and the
  # route of that stage then kept 68 violations there (incremental and full). The scan
  # inputs of these registers leave hold repair while the uncertainty stands, and
  # eco_tile_fed_hold_uncertainty_off gives them back at the SDC's uncertainty.
  # Scan flip-flops (SDF*) have a scan input; lockup latches and clock gates have none.
  set ::eco_tile_fed_pins $pins
  set scan_names {}
  foreach name $names {
    if {[string match SDF* [get_property [get_cells -of_objects [get_pins $name]] ref_name]]} {
      lappend scan_names [string map {/CLK /SI} $name]
    }
  }
  set ::eco_tile_fed_scan_pins [get_pins -quiet $scan_names]
  if {[llength $::eco_tile_fed_scan_pins] != [llength $scan_names]} {
    utl::error FLW 1069 "ECO: [llength $::eco_tile_fed_scan_pins] of [llength $scan_names] scan inputs of the sequential cells fed by the tiles found by name."
  }
  if {[llength $::eco_tile_fed_scan_pins]} {
    set_false_path -hold -to $::eco_tile_fed_scan_pins
  }
  set kinds [dict create]
  foreach pin $pins {
    dict incr kinds [regsub {x.*} [get_property [get_cells -of_objects $pin] ref_name] {}]
  }
  utl::info FLW 1071 "ECO: sequential cells fed by the tiles, by kind: $kinds."
  return [llength $pins]
}

# The registers fed by the tiles go back to the SDC's hold uncertainty, and their scan
# inputs back into hold repair.
proc eco_tile_fed_hold_uncertainty_off {} {
  if {[llength $::eco_tile_fed_scan_pins]} {
    unset_path_exceptions -hold -to $::eco_tile_fed_scan_pins
  }
  unset_clock_uncertainty -hold $::eco_tile_fed_pins
}

# ============================================================================
# Tile clock pins levelled
# ============================================================================

# The ECO levels the eight tile clock pins on estimated clock wires (tile_clock.tcl). On
# sign-off's extraction of run 053 they stood at 292.0 to 304.4 ps in row 0 and about
# 273 ps in row 1 at SS, against the specification's 10 ps. Each pin moves towards the
# pins' mean: a late pin loses the ECO's delay buffers in front of it, an early pin takes
# new ones, one for each $step_ps. Returns the buffers removed and added.
proc eco_level_tile_clock_pins {step_ps} {
  set arrivals [tile_clock_arrivals]
  set values [lmap entry $arrivals {lindex $entry 1}]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set counts {}
  foreach entry $arrivals {
    lassign $entry pin arrival
    lappend counts $pin [expr {int(round(($arrival - $mean) / $step_ps))}]
  }

  # Buffers go in first: after a net is destroyed in the database, insert_buffer stops
  # on the estimator's state (EST-0104, run 055).
  set added {}
  foreach {pin count} $counts {
    set tile [lindex [split [get_full_name $pin] /] 0]
    for {set index 0} {$index < -$count} {incr index} {
      # insert_buffer takes the names as bases and adds a number of its own
      set name tile_clock_level_${tile}_$index
      set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins [list $pin] \
        -buffer_name $name -net_name ${name}_net]
      lappend added [get_full_name $buffer]
    }
  }

  set removed {}
  foreach {pin count} $counts {
    set net [[sta::sta_to_db_pin $pin] getNet]
    for {set index 0} {$index < $count} {incr index} {
      lassign [eco_bypass_driver $net tile_clock_delay_*] name net
      if {$name eq ""} {
        break
      }
      lappend removed $name
    }
  }
  return [list $removed $added]
}

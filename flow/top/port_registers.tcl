# ============================================================================
# port_registers.tcl : port registers found by connection, and their clock balanced
# ============================================================================

# Sign-off bounds each port register's clock arrival to within 5% of the period of the
# mean arrival over every register on the clock, since the port budgets count from that
# mean (specification, section 7). The port registers' own mean sat 27 ps after it at SS
# before the ECO, and the ECO that balanced to it left 274 of them late.

proc is_register {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match SDF* $master] || [string match DFF* $master]}]
}

# Registers that meet a data port through combinational cells only: forward from each
# input, backward from each output. Clock, reset, scan enable and test ports are left out.
proc port_registers {skip} {
  set block [ord::get_db_block]
  set found [dict create]
  foreach bterm [$block getBTerms] {
    if {[lsearch -exact $skip [$bterm getName]] >= 0 || [$bterm getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set frontier [list $net]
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
          if {[[$inst getMaster] isBlock]} {
            continue
          }
          if {($forward && [$iterm isInputSignal]) || (!$forward && [$iterm isOutputSignal])} {
            if {[is_register $inst]} {
              dict set found [$inst getName] 1
              continue
            }
            foreach other [$inst getITerms] {
              set other_net [$other getNet]
              if {$other_net eq "NULL" || [$other getSigType] in {POWER GROUND CLOCK}} {
                continue
              }
              if {($forward && [$other isOutputSignal]) || (!$forward && [$other isInputSignal])} {
                lappend next $other_net
              }
            }
          }
        }
      }
      set frontier $next
    }
  }
  return [dict keys $found]
}

# A register's clock pin if the given clock reaches it, else an empty string
proc register_clock_pin {name clock} {
  set pin [get_pins -quiet "$name/CLK"]
  if {$pin eq "" || [lsearch -exact [get_full_name [get_property $pin clocks]] $clock] < 0} {
    return ""
  }
  return $pin
}

# Clock pins of the port registers on one clock, each with its arrival (slowest corner)
proc port_register_arrivals {clock} {
  set arrivals {}
  foreach name [port_registers {clk axi_clk axi_clk_en rst_n scan_en test_mode}] {
    set pin [register_clock_pin $name $clock]
    if {$pin ne ""} {
      lappend arrivals [list $pin [get_property $pin arrival_max_rise]]
    }
  }
  return $arrivals
}

# Mean arrival (slowest corner) over every register on one clock, tiles and clock gates
# aside. The late arrival stands in for sign-off's midpoint of early and late, which at SS
# is 0.93 of it to within 3 ps; with both corners loaded the early arrival is the fast one.
proc clock_mean_arrival {clock} {
  set total 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_register $inst]} {
      continue
    }
    set pin [register_clock_pin [$inst getName] $clock]
    if {$pin eq ""} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}

proc arrival_summary {arrivals} {
  set values [lmap entry $arrivals {lindex $entry 1}]
  set mean [expr {[tcl::mathfunc::double [expr [join $values +]]] / [llength $values]}]
  return [list $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Each leaf net whose port registers arrive more than $target ps before the mean gets
# delay buffers between its driver and its registers, one for each $step ps, in up to
# four rounds, since each round moves the mean.
proc balance_port_registers {clock target step} {
  set arrivals [port_register_arrivals $clock]
  if {![llength $arrivals]} {
    utl::error FLW 966 "Port registers: none found on $clock."
  }
  lassign [arrival_summary $arrivals] own low high
  set mean [clock_mean_arrival $clock]
  utl::info FLW 967 [format "Port registers: %d on %s at %.1f ps mean, %.1f to %.1f ps, against %.1f ps over all its registers." \
    [llength $arrivals] $clock $own $low $high $mean]

  set delayed 0
  set buffers 0
  for {set round 0} {$round < 4} {incr round} {
    set leaves [dict create]
    foreach entry $arrivals {
      lassign $entry pin arrival
      dict lappend leaves [[sta::sta_to_db_pin $pin] getNet] $arrival
    }
    set added 0
    dict for {leaf values} $leaves {
      set leaf_mean [expr {[tcl::mathfunc::double [expr [join $values +]]] / [llength $values]}]
      set count [expr {int(round(($mean - $leaf_mean) / $step))}]
      if {$mean - $leaf_mean <= $target || $count < 1} {
        continue
      }
      # The registers on the leaf take the delay; a clock gate or a tile on it keeps its
      # arrival, since its own registers are balanced apart.
      set loads {}
      foreach iterm [$leaf getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_register $inst]} {
          lappend loads [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
      }
      if {![llength $loads]} {
        continue
      }
      for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins $loads \
          -buffer_name port_clock_delay_${delayed}_$index -net_name port_clock_delay_${delayed}_${index}_net
        incr buffers
        incr added
      }
      incr delayed
    }
    set arrivals [port_register_arrivals $clock]
    lassign [arrival_summary $arrivals] own low high
    set mean [clock_mean_arrival $clock]
    utl::info FLW 968 [format "Port registers: round %d, %d buffers; now %.1f ps mean, %.1f to %.1f ps, against %.1f ps." \
      $round $added $own $low $high $mean]
    if {!$added} {
      break
    }
  }
  utl::info FLW 969 "Port registers: $delayed leaf nets delayed by $buffers buffers in all."

  # Delay buffers only make registers later, so those late by more than sign-off's 5% of
  # the period are reported and left to the tree.
  set bound [expr {0.05 * [get_property [get_clocks $clock] period]}]
  set late 0
  foreach entry $arrivals {
    if {[lindex $entry 1] - $mean > $bound} {
      incr late
    }
  }
  if {$late} {
    utl::warn FLW 976 [format "Port registers: %d arrive more than %.1f ps after the mean, up to %.1f ps." \
      $late $bound [expr {$high - $mean}]]
  }
}

# ============================================================================
# port_registers.tcl : port registers found by connection, and their clock balanced
# ============================================================================

# Sign-off bounds each port register's clock arrival to within 5% of the period of the
# port registers' mean, since the port budgets count from that mean (specification,
# section 7). The tree builder balanced the registers against the tiles' mean as a whole,
# and left port registers up to 98 ps early at SS (run 036).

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

# Clock pins of the port registers on one clock, each with its arrival (slowest corner)
proc port_register_arrivals {clock} {
  set arrivals {}
  foreach name [port_registers {clk axi_clk axi_clk_en rst_n scan_en test_mode}] {
    set pin [get_pins -quiet "$name/CLK"]
    if {$pin eq "" || [lsearch -exact [get_full_name [get_property $pin clocks]] $clock] < 0} {
      continue
    }
    lappend arrivals [list $pin [get_property $pin arrival_max_rise]]
  }
  return $arrivals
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
  lassign [arrival_summary $arrivals] mean low high
  utl::info FLW 967 [format "Port registers: %d on %s at %.1f ps mean, %.1f to %.1f ps." \
    [llength $arrivals] $clock $mean $low $high]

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
    lassign [arrival_summary $arrivals] mean low high
    utl::info FLW 968 [format "Port registers: round %d, %d buffers; now %.1f ps mean, %.1f to %.1f ps." \
      $round $added $mean $low $high]
    if {!$added} {
      break
    }
  }
  utl::info FLW 969 "Port registers: $delayed leaf nets delayed by $buffers buffers in all."
}

# ============================================================================
# tile_clock.tcl : tile clock pins brought level on the routed top
# ============================================================================

# The tile branch is balanced by construction, but routed, the lower row's pins saw the
# clock about 50 ps after the upper row's at SS (run 040, 218 to 283 ps), and the
# specification holds the eight pins within 10 ps. Each early pin gets delay buffers of
# its own from the latest pin's arrival, one for each $step ps.

proc tile_clock_arrivals {} {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "ekf_tile"} {
      continue
    }
    set pin [get_pins "[$inst getName]/clk"]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
      utl::error FLW 950 "Tile clock: no arrival at [$inst getName]/clk."
    }
    lappend arrivals [list $pin $arrival]
  }
  if {[llength $arrivals] != 8} {
    utl::error FLW 951 "Tile clock: [llength $arrivals] tile clock pins found, where the top holds 8."
  }
  return $arrivals
}

proc balance_tile_clock_pins {step} {
  set buffers 0
  for {set round 0} {$round < 3} {incr round} {
    set arrivals [tile_clock_arrivals]
    set values [lmap entry $arrivals {lindex $entry 1}]
    set latest [tcl::mathfunc::max {*}$values]
    set earliest [tcl::mathfunc::min {*}$values]
    utl::info FLW 952 [format "Tile clock: round %d, pins at %.1f to %.1f ps." $round $earliest $latest]
    set added 0
    foreach entry $arrivals {
      lassign $entry pin arrival
      set count [expr {int(round(($latest - $arrival) / $step))}]
      set tile [lindex [split [get_full_name $pin] /] 0]
      for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins [list $pin] \
          -buffer_name tile_clock_delay_${tile}_${round}_$index -net_name tile_clock_delay_${tile}_${round}_${index}_net
        incr added
      }
    }
    incr buffers $added
    if {!$added} {
      break
    }
  }
  set values [lmap entry [tile_clock_arrivals] {lindex $entry 1}]
  utl::info FLW 953 [format "Tile clock: %d delay buffers; pins now at %.1f to %.1f ps." \
    $buffers [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# The top's tree was balanced after the tile's tree, to the insertion that the tile's
# views gave then (215.6 ps at slow, run 045); the routed tile's views give about 257.
# The top's own tree, or the tile branch, takes whole delay buffers at its root until
# the top registers' mean arrival again equals the tile pins' mean plus that insertion.
proc tile_view_insertion {view} {
  set file [open $view]
  set text [read $file]
  close $file
  set start [string first "pin(\"clk\")" $text]
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first $kind $text $start]
    if {$start < 0 || $at < 0 || ![regexp -start $at {values\("([0-9.]+)"\)} $text -> value]} {
      utl::error FLW 954 "Tile clock: no $kind on the clk pin of $view."
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

proc mean_pin_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc balance_top_to_tiles {step view} {
  set block [ord::get_db_block]
  set insertion [tile_view_insertion $view]
  set registers [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == CLK"]
  set tiles [lmap entry [tile_clock_arrivals] {lindex $entry 0}]
  set port_net [[$block findBTerm clk] getNet]
  set tile_root [$block findInst clk_tiles_root]
  if {$tile_root eq "NULL"} {
    utl::error FLW 955 "Tile clock: no tile branch root clk_tiles_root."
  }
  set added 0
  for {set round 0} {$round < 3} {incr round} {
    set offset [expr {[mean_pin_arrival $registers] - [mean_pin_arrival $tiles] - $insertion}]
    set count [expr {int(round($offset / $step))}]
    utl::info FLW 956 [format "Tile clock: top registers %.1f ps from the tile pins plus the tile's %.1f ps, %d delay buffers." \
      $offset $insertion $count]
    if {$count == 0} {
      break
    }
    if {$count > 0} {
      set loads [list "[$tile_root getName]/A"]
    } else {
      set loads {}
      foreach iterm [$port_net getITerms] {
        if {[$iterm getInst] ne $tile_root} {
          lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
    for {set index 0} {$index < abs($count)} {incr index} {
      insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins [get_pins $loads] \
        -buffer_name top_clock_delay_${round}_$index -net_name top_clock_delay_${round}_${index}_net
      incr added
    }
  }
  utl::info FLW 957 "Tile clock: $added delay buffers between the top's tree and the tile branch."
}

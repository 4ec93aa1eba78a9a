# ============================================================================
# post_cts.tcl : SRAM clock pins on the register tree, then repair
# ============================================================================

# The clock net that feeds a flop, traced back through the tree's buffers to the root
proc tree_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|CLKBUF|HB)} [[$driver getMaster] getName]]} {
      return $net
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return $net
}

# Each SRAM clock pin joins the leaf net of the nearest flop on the same root clock.
foreach entry $::memory_clock_pins {
  lassign $entry pin root_name
  set root [[ord::get_db_block] findNet $root_name]
  lassign [[$pin getInst] getLocation] pin_x pin_y
  set best ""
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set leaf [[$inst findITerm CLK] getNet]
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {($best eq "" || $distance < $best_distance) && [tree_root $leaf] eq $root} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 931 "Clock tree: no flop on $root_name for [[$pin getInst] getName]."
  }
  $pin connect $best
}
utl::info FLW 932 "Clock tree: [llength $::memory_clock_pins] SRAM clock pins joined to leaf nets."

source $::env(PROJECT_ROOT)/flow/common/post_cts.tcl

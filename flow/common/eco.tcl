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

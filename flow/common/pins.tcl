# ============================================================================
# pins.tcl : pin rows, placement fences and cell queries
# ============================================================================

# ============================================================================
# Names
# ============================================================================

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# ============================================================================
# Positions on the routing tracks
# ============================================================================

# Spans {low high} of strap pairs that start at offset from the core edge, one per pitch.
proc strap_spans {low high offset pitch span} {
  set spans {}
  for {set start [expr {$low + $offset}]} {$start < $high} {set start [expr {$start + $pitch}]} {
    lappend spans [list [expr {$start - 0.1}] [expr {$start + $span + 0.1}]]
  }
  return $spans
}

proc on_track {value offset track_pitch} {
  set steps [expr {round(($value - $offset) / $track_pitch)}]
  return [format %.3f [expr {$offset + $steps * $track_pitch}]]
}

proc blocked {value spans} {
  foreach span $spans {
    if {$value >= [lindex $span 0] && $value <= [lindex $span 1]} {
      return 1
    }
  }
  return 0
}

# Count positions upward from start, one pitch apart on the layer's tracks, skipping straps.
proc track_positions_from {start count pitch offset track_pitch spans} {
  set positions {}
  set value $start
  while {[llength $positions] < $count} {
    set snapped [on_track $value $offset $track_pitch]
    if {![blocked $snapped $spans]} {
      lappend positions $snapped
    }
    set value [expr {$value + $pitch}]
  }
  return $positions
}

proc track_positions {centre count pitch offset track_pitch spans} {
  set start [expr {$centre - ($count - 1) * $pitch / 2.0}]
  return [track_positions_from $start $count $pitch $offset $track_pitch $spans]
}

# ============================================================================
# Pins
# ============================================================================

# Place pins along an edge: axis x puts them at {position fixed}, axis y at {fixed position}.
proc place_edge_pins {names layer positions fixed {axis x}} {
  foreach name $names position $positions {
    if {$axis eq "x"} {
      set location [list $position $fixed]
    } else {
      set location [list $fixed $position]
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
  }
}

# ============================================================================
# Cells
# ============================================================================

proc cells_matching {pattern} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

proc cell_area {cells} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
  return $area
}

# An exclusive region of boxes {x0 y0 x1 y1} in um, holding the cells given. The boxes
# shrink to whole sites and rows, or the legaliser leaves cells across their edges.
proc fence {name boxes cells} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  set site [expr {round(0.054 * $dbu)}]
  set row  [expr {round(0.27 * $dbu)}]
  foreach box $boxes {
    lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
    odb::dbBox_create $region \
      [expr {(($x0 + $site - 1) / $site) * $site}] [expr {(($y0 + $row - 1) / $row) * $row}] \
      [expr {($x1 / $site) * $site}] [expr {($y1 / $row) * $row}]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  utl::info FLW 912 "Floorplan: region $name holds [llength $cells] cells in [llength $boxes] boxes."
}

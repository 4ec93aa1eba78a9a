# ============================================================================
# link_keepouts.tcl : clear the tile links' tracks of the top's grid
# ============================================================================

# The links cross their channels straight only where the top's grid leaves their tracks
# free: in run 046, 196 of the 213 jogging links met an M4 via pad, an M5 strap or an
# M6 strap piece. Sourced by pdn.tcl ahead of pdngen; post_pdn.tcl lifts the keep-outs
# again before placement.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Links
# ============================================================================

# A link is a net between two tile pins on one layer that face each other across a
# channel. Each is {layer x0 y0 x1 y1 tile}, the wire that joins the two pins
# straight and one of the two tiles.
proc tile_links {} {
  set links {}
  foreach net [[ord::get_db_block] getNets] {
    set iterms [$net getITerms]
    if {[llength $iterms] != 2 || [llength [$net getBTerms]]} {
      continue
    }
    lassign $iterms iterm_a iterm_b
    if {[[[$iterm_a getInst] getMaster] getName] ne "ekf_tile" ||
        [[[$iterm_b getInst] getMaster] getName] ne "ekf_tile" ||
        [$iterm_a getInst] eq [$iterm_b getInst]} {
      continue
    }
    set layer [[lindex [[lindex [[$iterm_a getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set box_a [$iterm_a getBBox]
    set box_b [$iterm_b getBBox]
    set half  [expr {[$layer getWidth] / 2}]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set y [expr {([$box_a yMin] + [$box_a yMax]) / 2}]
      if {$y != ([$box_b yMin] + [$box_b yMax]) / 2} {
        continue
      }
      set x0 [expr {min([$box_a xMin], [$box_b xMin])}]
      set x1 [expr {max([$box_a xMax], [$box_b xMax])}]
      lappend links [list $layer $x0 [expr {$y - $half}] $x1 [expr {$y + $half}] [$iterm_a getInst]]
    } else {
      set x [expr {([$box_a xMin] + [$box_a xMax]) / 2}]
      if {$x != ([$box_b xMin] + [$box_b xMax]) / 2} {
        continue
      }
      set y0 [expr {min([$box_a yMin], [$box_b yMin])}]
      set y1 [expr {max([$box_a yMax], [$box_b yMax])}]
      lappend links [list $layer [expr {$x - $half}] $y0 [expr {$x + $half}] $y1 [$iterm_a getInst]]
    }
  }
  return $links
}

set links [tile_links]

# ============================================================================
# Rows in the pass-through band
# ============================================================================

# Each row in a west-east channel has its rails joined only by the via stacks to the
# one M5 strap pair in that channel, and the M4 pads of those stacks fall across the
# M4 links. Rows within two rows of the links are removed with their tap cells, so
# the band holds no rails, stacks or cells.
set band_margin [expr {round(0.54 * $dbu)}]
set bands [dict create]
foreach link $links {
  lassign $link layer x0 y0 x1 y1 tile
  if {[$layer getDirection] ne "HORIZONTAL"} {
    continue
  }
  set key [list $x0 $x1 [[$tile getBBox] yMin]]
  if {[dict exists $bands $key]} {
    lassign [dict get $bands $key] low high
    dict set bands $key [list [expr {min($low, $y0)}] [expr {max($high, $y1)}]]
  } else {
    dict set bands $key [list $y0 $y1]
  }
}

set removed_rows {}
set band_boxes {}
dict for {span heights} $bands {
  lassign $span x0 x1
  lassign $heights low high
  set low  [expr {$low - $band_margin}]
  set high [expr {$high + $band_margin}]
  set bottom $low
  set top    $high
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMax] > $low && [$box yMin] < $high} {
      lappend removed_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set bottom [expr {min($bottom, [$box yMin])}]
      set top    [expr {max($top, [$box yMax])}]
      odb::dbRow_destroy $row
    }
  }
  lappend band_boxes [list $x0 $bottom $x1 $top]
}

# Cells without signals (taps, and fill in a later database) go with the rows. A cell
# with signals is left for the placer to move, and counted.
set removed_cells 0
set stranded_cells 0
proc within {box x0 y0 x1 y1} {
  return [expr {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1}]
}

foreach inst [$block getInsts] {
  set cell [$inst getBBox]
  set in_band 0
  foreach band $band_boxes {
    if {[within $cell {*}$band]} {
      set in_band 1
      break
    }
  }
  if {!$in_band} {
    continue
  }
  foreach row $removed_rows {
    if {[within $cell {*}$row]} {
      set signals 0
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {$signals} {
        incr stranded_cells
      } else {
        odb::dbInst_destroy $inst
        incr removed_cells
      }
      break
    }
  }
}

# ============================================================================
# Keep-outs along each link
# ============================================================================

# Each keep-out is the link's wire widened by the 72 nm that the layers ask beside
# wide metal. pdngen cuts straps and drops via stacks that meet one.
set keepout_spacing [expr {round(0.072 * $dbu)}]
set ::link_keepouts {}
foreach link $links {
  lassign $link layer x0 y0 x1 y1
  if {[$layer getDirection] eq "HORIZONTAL"} {
    lappend ::link_keepouts [odb::dbObstruction_create $block $layer $x0 [expr {$y0 - $keepout_spacing}] $x1 [expr {$y1 + $keepout_spacing}]]
  } else {
    lappend ::link_keepouts [odb::dbObstruction_create $block $layer [expr {$x0 - $keepout_spacing}] $y0 [expr {$x1 + $keepout_spacing}] $y1]
  }
}

utl::info FLW 923 "Link keep-outs: [llength $links] links, [llength $removed_rows] band rows and $removed_cells cells removed."
if {$stranded_cells} {
  utl::warn FLW 924 "Link keep-outs: $stranded_cells cells with signals stand in band rows."
}

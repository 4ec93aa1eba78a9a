# ============================================================================
# eco_links.tcl : tile links drawn straight in the last ECO
# ============================================================================

# The floorplan keeps each link's track free of the top's grid (link_keepouts.tcl), and
# the router draws most links as one straight wire from pin to pin. On run 060's final
# top, make pin-offset read 132 of 1,562 links as jogging; all were at zero offset, and
# the route of run 059 gave the same 132 before any ECO:
#
#   - 128 barrel links on M6 between columns 1 and 2 (64 in each row): one straight line
#     on M6, drawn as two abutting pieces (a 12 nm piece from the access point on the
#     column-1 pin, then the rest), which the check counts as two segments;
#   - bit 5 of row 1's barrel links on M4 in each of its three channels, and one relay
#     link on M5 (relay_data[366]): loops over M3, M4 and M5 beside a free straight
#     track, with no other shape on the link's layer along it.
#
# Before the stage's detailed route, each link whose wire is not one straight segment on
# its pins' layer, from one pin's centre to the other's, loses its wire and gets that
# segment. The detailed route keeps a wire that breaks no rule and routes again one that
# does, so the route's own check stands over every rewritten link, and make pin-offset
# judges the result.

# The links: nets between two tile pins on one layer whose centres face each other
# across a channel. Each is {net layer xa ya xb yb}, the two pin centres.
proc eco_tile_links {} {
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
    set xa [expr {([$box_a xMin] + [$box_a xMax]) / 2}]
    set ya [expr {([$box_a yMin] + [$box_a yMax]) / 2}]
    set xb [expr {([$box_b xMin] + [$box_b xMax]) / 2}]
    set yb [expr {([$box_b yMin] + [$box_b yMax]) / 2}]
    if {[$layer getDirection] eq "HORIZONTAL" ? $ya != $yb : $xa != $xb} {
      continue
    }
    lappend links [list $net $layer $xa $ya $xb $yb]
  }
  return $links
}

# A wire's segments, each {layer x0 y0 x1 y1}, and its via count, as make pin-offset
# reads them (scripts/handoff/pin_offset.tcl)
proc eco_link_segments {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set segments {}
  set vias 0
  set last ""
  set layer ""
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_SHORT ||
        $op == $odb::dbWireDecoder_VWIRE} {
      set layer [[$decoder getLayer] getName]
      set last ""
    } elseif {$op == $odb::dbWireDecoder_JUNCTION} {
      set layer [[$decoder getLayer] getName]
      set last [lrange [$decoder getPoint] 0 1]
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne "" && $point ne $last} {
        lappend segments [list $layer {*}$last {*}$point]
      }
      set last $point
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      incr vias
      set layer [[$decoder getLayer] getName]
    }
  }
  return [list $segments $vias]
}

# Each link that is not one straight segment gets one. Returns the names of the nets
# rewritten.
proc eco_straighten_links {} {
  set rewritten {}
  foreach link [eco_tile_links] {
    lassign $link net layer xa ya xb yb
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      lassign [eco_link_segments $wire] segments vias
      if {[llength $segments] == 1 && $vias == 0} {
        lassign [lindex $segments 0] wire_layer x0 y0 x1 y1
        if {$wire_layer eq [$layer getName] &&
            (($x0 == $xa && $y0 == $ya && $x1 == $xb && $y1 == $yb) ||
             ($x0 == $xb && $y0 == $yb && $x1 == $xa && $y1 == $ya) ||
             ([$layer getDirection] eq "HORIZONTAL" ? $y0 == $ya && $y1 == $ya : $x0 == $xa && $x1 == $xa))} {
          continue
        }
      }
      odb::dbWire_destroy $wire
    }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath $layer ROUTED
    $encoder addPoint $xa $ya
    $encoder addPoint $xb $yb
    $encoder end
    lappend rewritten [$net getName]
  }
  return $rewritten
}

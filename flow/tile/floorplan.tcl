# ============================================================================
# floorplan.tcl : ekf_tile scan flops, placement regions and pins
# ============================================================================

source $::env(PROJECT_ROOT)/flow/common/scan.tcl
source $::env(PROJECT_ROOT)/flow/common/pins.tcl

# ============================================================================
# Scan flops
# ============================================================================

scan_replace_flops

# ============================================================================
# Outline
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set width       [expr {[$die xMax] / double($dbu)}]
set height      [expr {[$die yMax] / double($dbu)}]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

set pitch $::env(TILE_PIN_PITCH)

# Straps that pins must stay clear of, as pdn.tcl draws them
set m5_straps [strap_spans $core_left   $core_right $::env(TILE_STRAP_OFFSET) $::env(TILE_M5_STRAP_PITCH) 0.312]
set m6_straps [strap_spans $core_bottom $core_top   $::env(TILE_STRAP_OFFSET) $::env(TILE_M6_STRAP_PITCH) 0.672]

# ============================================================================
# Packet and track links, south with their twins straight above
# ============================================================================

set packet_south [concat pkt_in_valid [bus pkt_in_data 96] [bus pkt_in_credit 2]]
set packet_north [concat pkt_out_valid [bus pkt_out_data 96] [bus pkt_out_credit 2]]
set track_south  [concat trk_out_valid [bus trk_out_data 96] trk_out_credit]
set track_north  [concat trk_in_valid [bus trk_in_data 96] trk_in_credit]

lassign $::env(TILE_LINK_CENTRES) packet_centre track_centre

set packet_x [track_positions [expr {$width * $packet_centre}] [llength $packet_south] $pitch 0.012 0.048 $m5_straps]
set track_x  [track_positions [expr {$width * $track_centre}]  [llength $track_south]  $pitch 0.012 0.048 $m5_straps]

place_edge_pins $packet_south M5 $packet_x 0
place_edge_pins $packet_north M5 $packet_x $height
place_edge_pins $track_south  M5 $track_x  0
place_edge_pins $track_north  M5 $track_x  $height

# ============================================================================
# Clock, reset and scan, south centre
# ============================================================================

set centre_x [track_positions [expr {$width / 2}] 1 $pitch 0.012 0.048 $m5_straps]
place_edge_pins clk M5 $centre_x 0

set west_of_clock [concat rst_n scan_en [bus scan_in 4]]
set east_of_clock [bus scan_out 4]
set clock_gap     [expr {4 * $pitch}]

set west_x [track_positions [expr {$centre_x - $clock_gap - [llength $west_of_clock] * $pitch / 2}] \
              [llength $west_of_clock] $pitch 0.012 0.048 $m5_straps]
set east_x [track_positions [expr {$centre_x + $clock_gap + [llength $east_of_clock] * $pitch / 2}] \
              [llength $east_of_clock] $pitch 0.012 0.048 $m5_straps]
place_edge_pins $west_of_clock M5 $west_x 0
place_edge_pins $east_of_clock M5 $east_x 0

# ============================================================================
# Pass-through band, west to east at equal heights
# ============================================================================

set barrel_west [concat barrel_in_valid [bus barrel_in_data 128]]
set barrel_east [concat barrel_out_valid [bus barrel_out_data 128]]

# Bits alternate between M4 and M6, each layer at twice the pin pitch.
set band_bottom [expr {$height * $::env(TILE_BAND_BOTTOM)}]
set m4_count    [expr {([llength $barrel_west] + 1) / 2}]
set m6_count    [expr {[llength $barrel_west] / 2}]
set m4_y [track_positions_from $band_bottom                 $m4_count [expr {2 * $pitch}] 0.012 0.048 {}]
set m6_y [track_positions_from [expr {$band_bottom + $pitch}] $m6_count [expr {2 * $pitch}] 0.016 0.064 $m6_straps]

foreach {west_m4 west_m6} $barrel_west {east_m4 east_m6} $barrel_east y4 $m4_y y6 $m6_y {
  place_edge_pins $west_m4 M4 $y4 0 y
  place_edge_pins $east_m4 M4 $y4 $width y
  if {$west_m6 ne ""} {
    place_edge_pins $west_m6 M6 $y6 0 y
    place_edge_pins $east_m6 M6 $y6 $width y
  }
}

# ============================================================================
# Placement regions
# ============================================================================

# The multipliers take a row below the band, broken by the two corridors above the
# packet and track pins, so that their operand buses leave the feedthroughs alone.
set multiplier_cells [cells_matching $::env(TILE_MULTIPLIERS)]
if {$::env(TILE_MULTIPLIERS) eq ""} {
  utl::info FLW 914 "Floorplan: the multipliers get no region."
} elseif {![llength $multiplier_cells]} {
  utl::error FLW 910 "Floorplan: no cell matches $::env(TILE_MULTIPLIERS)."
} else {
  set corridors [list \
    [list [expr {[lindex $packet_x 0] - 1.0}] [expr {[lindex $packet_x end] + 1.0}]] \
    [list [expr {[lindex $track_x 0] - 1.0}]  [expr {[lindex $track_x end] + 1.0}]]]
  set spans [list \
    [list $core_left [lindex $corridors 0 0]] \
    [list [lindex $corridors 0 1] [lindex $corridors 1 0]] \
    [list [lindex $corridors 1 1] $core_right]]
  set span_width 0.0
  foreach span $spans {
    set span_width [expr {$span_width + [lindex $span 1] - [lindex $span 0]}]
  }
  set row_height [expr {[cell_area $multiplier_cells] / $::env(TILE_MULTIPLIER_UTIL) / $span_width}]
  set row_top    [expr {$band_bottom - 2.0}]
  set row_bottom [expr {$row_top - $row_height}]
  if {$row_bottom < $core_bottom + 4.0} {
    utl::warn FLW 911 "Floorplan: the multiplier row needs [format %.1f $row_height] um and does not fit below the band, so it gets no region."
  } else {
    set boxes [lmap span $spans {list [lindex $span 0] $row_bottom [lindex $span 1] $row_top}]
    fence multipliers $boxes $multiplier_cells
  }
}

# ============================================================================
# Density screen over the engine's control
# ============================================================================

# The engine's control logic (about 1,300 cells), slot 0's register file and the
# slots' gated-clock roots met at the tile's centre, filled 76 to 80% of each 10 um
# bin there, and left the detailed route with over 90 violations in that window after
# twelve iterations (run 037). A partial blockage caps the global placer's density in
# the window; place.tcl removes it again before legalisation, since the detailed
# placer takes any blockage as hard and empties the window.
if {$::env(TILE_SCREEN) ne ""} {
  create_blockage -region $::env(TILE_SCREEN) -max_density $::env(TILE_SCREEN_DENSITY)
  utl::info FLW 915 "Floorplan: density screen of $::env(TILE_SCREEN_DENSITY)% over {$::env(TILE_SCREEN)} um."
}

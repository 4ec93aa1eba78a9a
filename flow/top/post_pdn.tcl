# ============================================================================
# post_pdn.tcl : lift the tile link keep-outs before placement
# ============================================================================

# Only the link keep-outs of pdn.tcl are routing obstructions on M4 to M6 at this
# stage, so all of them go.
set lifted 0
foreach obstruction [[ord::get_db_block] getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] in {M4 M5 M6}} {
    odb::dbObstruction_destroy $obstruction
    incr lifted
  }
}
utl::info FLW 925 "Link keep-outs: $lifted lifted."

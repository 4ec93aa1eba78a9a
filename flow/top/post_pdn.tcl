# ============================================================================
# post_pdn.tcl : lift the tile link keep-outs before placement
# ============================================================================

# The keep-outs that link_keepouts.tcl made in this session, and no other obstruction
foreach obstruction $::link_keepouts {
  odb::dbObstruction_destroy $obstruction
}
utl::info FLW 925 "Link keep-outs: [llength $::link_keepouts] lifted."

# ============================================================================
# regions.tcl : repair buffers of the multipliers join their region
# ============================================================================

# Buffers that repair adds inside a multiplier join no group, and the legaliser cannot
# place them in the exclusive region around their own logic (DPL-0036). They are added
# to the region's group before each legalisation.
source $::env(PROJECT_ROOT)/flow/common/pins.tcl

set group [[ord::get_db_block] findGroup multipliers]
if {$group ne "NULL"} {
  set added 0
  foreach inst [cells_matching $::env(TILE_MULTIPLIERS)] {
    if {[$inst getGroup] eq "NULL"} {
      $group addInst $inst
      incr added
    }
  }
  utl::info FLW 913 "Regions: $added new cells joined the multipliers."
}

# ============================================================================
# pre_grt.tcl : ekf_tile global-route layer adjustment
# ============================================================================

# At the stock adjustment of 0.25 on every layer, global route filled M2 to 59% and M5
# to 15% (run 037), and the detailed route's violations crowded on M2 to M4 at the
# tile's centre. A larger reserve on M2 leaves its tracks to pin access and moves
# global wires up.
set_global_routing_layer_adjustment M2 $::env(TILE_M2_ADJUSTMENT)
utl::info FLW 917 "Global route: M2 adjustment $::env(TILE_M2_ADJUSTMENT)."

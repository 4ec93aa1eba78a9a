# ============================================================================
# targets.tcl : ekf_tile floorplan and scan targets
# ============================================================================

set targets {
  aspect            {1.5 0.01}
  utilisation       {0.58 0.05}
  slvt_max          0.28
  max_routing_layer M6
  scan_chains       4
  soft_blockages    0
  regions           {}
  macros            {}
  centred           {{clk 0.1}}
  pins {
    {clk            south M5}
    {rst_n          south M5}
    {scan_*         south M5}
    {pkt_in_*       south M5}
    {pkt_out_*      north M5}
    {trk_out_*      south M5}
    {trk_in_*       north M5}
    {barrel_in_*    west  {M4 M6}}
    {barrel_out_*   east  {M4 M6}}
  }
  twins {
    {pkt_in_    pkt_out_    x}
    {trk_out_   trk_in_     x}
    {barrel_in_ barrel_out_ y}
  }
}

# ============================================================================
# ekf_tile.toml : sign-off configuration of the hardened tile
# ============================================================================

include = "signoff/ekf_tile.limits.toml"
design  = "designs/ekf_tile.json"

[vars]
variant = "base"

[files]
synth = "build/ekf_tile/results/asap7/ekf_tile/$variant/1_2_yosys.v"
odb   = "build/ekf_tile/results/asap7/ekf_tile/$variant/6_final.odb"
gds   = "build/ekf_tile/results/asap7/ekf_tile/$variant/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/ekf_tile/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ekf_tile/shift.sdc"]

# ============================================================================
# Port budgets, functional mode
# ============================================================================

# links to the neighbours and the spine are register to register across one 10 um channel;
# the minimum input delay leaves 30 ps of the neighbour's 36 ps clock-to-output for skew and derates
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.006, 0.600]
output_ns = [0.0, 0.600]

# ============================================================================
# Port budgets, scan shift
# ============================================================================

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.006, 2.0]
output_ns = [0.0, 2.0]

# ============================================================================
# Drivers and loads, every mode
# ============================================================================

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# ============================================================================
# Inserted logic
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and the clock gates' test enables are added by the physical flow"

# ============================================================================
# Allowed structures
# ============================================================================

[[allow]]
what   = "unread_input"
names  = ["pkt_out_credit[1]"]
reason = "bit 1 of the north link's credits counts the north tile's forward queue; the north tile never forwards, so the receiver reads only bit 0 (interface, link credits)"

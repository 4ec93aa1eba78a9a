# ============================================================================
# func.sdc : norris_ekf constraints, functional mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ============================================================================
# Clock clk
# ============================================================================

create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ============================================================================
# Clock axi_clk
# ============================================================================

set axi_gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *u_axi_clock_gate*]
set axi_gate_output [get_pins -of_objects $axi_gate -filter "direction == output"]

# The AXI clock is clk through the gate in u_axi_clock_gate, whose enable is high in every
# other core cycle: it rises with clk, falls half a core cycle later and repeats every two.
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} $axi_gate_output
set_clock_uncertainty -setup 28 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks axi_clk]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM views are typical only, so their own delays carry 10%.
set memories [get_cells -hierarchical -filter "ref_name =~ fake*"]
set_timing_derate -cell_delay -early 0.90 $memories
set_timing_derate -cell_delay -late  1.10 $memories

# ============================================================================
# Mode
# ============================================================================

if {![info exists ::env(FLOW_SCAN_EN_FREE)]} {
  # Functional mode holds scan_en low. The flow leaves it free so that repair also sees the shift paths.
  set_case_analysis 0 [get_ports scan_en]
} else {
  # The scan enable and scan inputs serve shift alone, whose setup sign-off times at 10 ns.
  # Timed at the core period they would draw repair onto the scan_en tree and the chains' hops.
  set_false_path -setup -from [get_ports {scan_en scan_in[*]}]
}

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# ============================================================================
# Core interfaces, on clk
# ============================================================================

set core [at_mean_arrival clk]

# Stub streams
set_input_delay  {*}$core -max 425 [get_ports {stub*_valid stub*_data[*]}]
set_input_delay  {*}$core -min 0   [get_ports {stub*_valid stub*_data[*]}]
set_output_delay {*}$core -max 425 [get_ports stub*_ready]
set_output_delay {*}$core -min 0   [get_ports stub*_ready]

# Seed stream
set_input_delay  {*}$core -max 377 [get_ports {seed_valid seed_data[*]}]
set_input_delay  {*}$core -min 0   [get_ports {seed_valid seed_data[*]}]
set_output_delay {*}$core -max 377 [get_ports seed_ready]
set_output_delay {*}$core -min 0   [get_ports seed_ready]

# Track stream
set_input_delay  {*}$core -max 472 [get_ports track_ready]
set_input_delay  {*}$core -min 0   [get_ports track_ready]
set_output_delay {*}$core -max 472 [get_ports {track_valid track_data[*]}]
set_output_delay {*}$core -min 0   [get_ports {track_valid track_data[*]}]

# Pass-through bus
set_input_delay  {*}$core -max 330 [get_ports {barrel_in_valid[*] barrel_in_data[*]}]
set_input_delay  {*}$core -min 0   [get_ports {barrel_in_valid[*] barrel_in_data[*]}]
set_output_delay {*}$core -max 330 [get_ports {barrel_out_valid[*] barrel_out_data[*]}]
set_output_delay {*}$core -min 0   [get_ports {barrel_out_valid[*] barrel_out_data[*]}]

# Reset, clock enable and scan, half the period
set_input_delay  {*}$core -max 472 [get_ports {rst_n axi_clk_en scan_en scan_in[*]}]
set_input_delay  {*}$core -min 0   [get_ports {rst_n axi_clk_en scan_en scan_in[*]}]
set_output_delay {*}$core -max 472 [get_ports scan_out[*]]
set_output_delay {*}$core -min 0   [get_ports scan_out[*]]

# ============================================================================
# AXI4-Lite and its reset, on axi_clk
# ============================================================================

set axi [at_mean_arrival axi_clk]

set axi_inputs [get_ports {
  axi_aresetn
  axi_awaddr[*] axi_awvalid
  axi_wdata[*] axi_wstrb[*] axi_wvalid
  axi_bready
  axi_araddr[*] axi_arvalid
  axi_rready
}]
set axi_outputs [get_ports {
  axi_awready axi_wready
  axi_bresp[*] axi_bvalid
  axi_arready
  axi_rdata[*] axi_rresp[*] axi_rvalid
}]

set_input_delay  {*}$axi -max 943 $axi_inputs
set_input_delay  {*}$axi -min 0   $axi_inputs
set_output_delay {*}$axi -max 943 $axi_outputs
set_output_delay {*}$axi -min 0   $axi_outputs

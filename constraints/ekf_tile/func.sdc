# ============================================================================
# func.sdc : ekf_tile constraints, functional mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ============================================================================
# Clock clk
# ============================================================================

create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95
set_timing_derate -late  1.05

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

set data_inputs [all_inputs -no_clocks]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $data_inputs
if {![info exists ::env(FLOW_ABSTRACT_VIEW)]} {
  # The timing views are written without a clock driver, which write_timing_model would add to every arc.
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
}
set_load 10 [all_outputs]

# ============================================================================
# Neighbour links, register to register across one channel
# ============================================================================

# Each side keeps 343 ps of the period for its own register and pin. The minimum input
# delay is the neighbour's fast clock-to-output (36 ps) less 30 ps for neighbour skew and
# derates, so that hold across a channel is padded inside this tile.
set link_max       600
set link_input_min 6

set link_inputs [get_ports {
  rst_n
  barrel_in_valid barrel_in_data[*]
  pkt_in_valid pkt_in_data[*] pkt_out_credit[*]
  trk_in_valid trk_in_data[*] trk_out_credit
}]
set link_outputs [get_ports {
  barrel_out_valid barrel_out_data[*]
  pkt_out_valid pkt_out_data[*] pkt_in_credit[*]
  trk_out_valid trk_out_data[*] trk_in_credit
}]

set outside [at_mean_arrival clk]
set_input_delay  {*}$outside -max $link_max       $link_inputs
set_input_delay  {*}$outside -min $link_input_min $link_inputs
set_output_delay {*}$outside -max $link_max       $link_outputs
set_output_delay {*}$outside -min 0               $link_outputs

# ============================================================================
# Scan ports
# ============================================================================

set scan_inputs  [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

set_input_delay  {*}$outside -max $link_max       $scan_inputs
set_input_delay  {*}$outside -min $link_input_min $scan_inputs
set_output_delay {*}$outside -max $link_max       $scan_outputs
set_output_delay {*}$outside -min 0               $scan_outputs

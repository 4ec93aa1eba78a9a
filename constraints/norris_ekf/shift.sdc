# ============================================================================
# shift.sdc : norris_ekf constraints, scan shift at 100 MHz
# ============================================================================

source /opt/signoff/sdc.tcl

# ============================================================================
# Clock clk
# ============================================================================

# In shift the AXI clock gate passes every edge, so its registers are timed on clk itself.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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

# Shift holds scan_en high, so every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# ============================================================================
# Every port, against clk
# ============================================================================

set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]

set outside [at_mean_arrival clk]
set_input_delay  {*}$outside -max 2000 $inputs
set_input_delay  {*}$outside -min 0    $inputs
set_output_delay {*}$outside -max 2000 $outputs
set_output_delay {*}$outside -min 0    $outputs

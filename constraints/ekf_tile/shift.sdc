# ============================================================================
# shift.sdc : ekf_tile constraints, scan shift at 100 MHz
# ============================================================================

source /opt/signoff/sdc.tcl

# ============================================================================
# Clock clk
# ============================================================================

create_clock -name clk -period 10000 [get_ports clk]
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

# The minimum input delay leaves 30 ps for neighbour skew, as in functional mode.
set shift_max       2000
set shift_input_min 6

set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]

set outside [at_mean_arrival clk]
set_input_delay  {*}$outside -max $shift_max       $inputs
set_input_delay  {*}$outside -min $shift_input_min $inputs
set_output_delay {*}$outside -max $shift_max       $outputs
set_output_delay {*}$outside -min 0                $outputs

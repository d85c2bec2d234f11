# ============================================================================
# tsa_ingress.shift.sdc : ingress partition, scan shift mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ============================================================================
# Shift clock
# ============================================================================

create_clock -name clk -period 40.0 [get_ports clk]

set_clock_uncertainty -setup 0.30 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ============================================================================
# Mode
# ============================================================================

# Every scan flop takes its scan input, and the top carries rst_n straight
# from its pin, so the tester drives both during shift.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ============================================================================
# Outside drivers and loads
# ============================================================================

set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# The flow leaves the clock port undriven while it writes the timing views,
# because write_timing_model would add that driver to every arc of the view.
if {![info exists ::env(WRITING_VIEWS)]} {
    set_driving_cell -lib_cell sg13g2_buf_4 [get_ports clk]
}

# ============================================================================
# Port budgets against the mean clock arrival
# ============================================================================

# A quarter of the shift period on every port, the reset included.
set outside [at_mean_arrival clk]
set shift_in  [all_inputs -no_clocks]
set shift_out [all_outputs]

set_input_delay  {*}$outside -max 10.0 $shift_in
set_input_delay  {*}$outside -min  0.0 $shift_in
set_output_delay {*}$outside -max 10.0 $shift_out
set_output_delay {*}$outside -min  0.0 $shift_out

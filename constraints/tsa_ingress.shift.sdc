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
} else {
    set clock_pin_slew [dict get {slow 0.19 typ 0.13 fast 0.09} $::env(VIEW_CORNER)]
    set_input_transition $clock_pin_slew [get_ports clk]
}

# ============================================================================
# Port budgets against the mean clock arrival
# ============================================================================

set outside [at_mean_arrival clk]

# Ports that meet top registers or the top's reset mux: a quarter of the
# shift period
set strip_in  [get_ports {rst_n scan_en test_mode port_id gnt_* cfg_valid cfg_write cfg_bcast cfg_part cfg_addr cfg_wdata}]
set strip_out [get_ports {req_* dat_* cfg_rdata cfg_ack}]

set_input_delay  {*}$outside -max 10.0 $strip_in
set_input_delay  {*}$outside -min  0.0 $strip_in
set_output_delay {*}$outside -max 10.0 $strip_out
set_output_delay {*}$outside -min  0.0 $strip_out

# Ports wired straight to die pins take the pin's quarter period plus the
# route, as in the functional mode: 0.5 ns across the west margin and 2.5 ns
# along the strip from the north pins.
set ingress_in  [get_ports {ig_data ig_valid}]
set ingress_out [get_ports ig_ready]

set_input_delay  {*}$outside -max 10.5 $ingress_in
set_input_delay  {*}$outside -min  0.0 $ingress_in
set_output_delay {*}$outside -max 10.5 $ingress_out
set_output_delay {*}$outside -min  0.0 $ingress_out

set_input_delay  {*}$outside -max 12.5 [get_ports scan_in]
set_input_delay  {*}$outside -min  0.0 [get_ports scan_in]
set_output_delay {*}$outside -max 12.5 [get_ports scan_out]
set_output_delay {*}$outside -min  0.0 [get_ports scan_out]

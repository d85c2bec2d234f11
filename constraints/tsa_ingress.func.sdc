# ============================================================================
# tsa_ingress.func.sdc : ingress partition, functional mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ============================================================================
# Core clock
# ============================================================================

create_clock -name clk -period 8.695 [get_ports clk]

set_clock_uncertainty -setup 0.30 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ============================================================================
# Mode
# ============================================================================

# Scan shift is off in functional capture, so only the functional paths
# through the scan muxes and clock gates are timed here. test_mode is held
# as at the top, although the partition itself does not read it.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ============================================================================
# Outside drivers and loads
# ============================================================================

set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# The flow leaves the clock port undriven while it writes the timing views,
# because write_timing_model would add that driver to every arc of the view.
# The views take instead the clock slew that the top gives at the pin, as
# measured on release 1.1's top (slow 0.17 to 0.21 ns).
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

# Ingress port, west edge
set ingress_in  [get_ports {ig_data ig_valid}]
set ingress_out [get_ports ig_ready]

set_input_delay  {*}$outside -max 4.0 $ingress_in
set_input_delay  {*}$outside -min 0.0 $ingress_in
set_output_delay {*}$outside -max 4.0 $ingress_out
set_output_delay {*}$outside -min 0.0 $ingress_out

# Request, data and config buses to the top strip, east edge
set east_out [get_ports {req_* dat_* cfg_rdata cfg_ack}]

set_output_delay {*}$outside -max 6.0 $east_out
set_output_delay {*}$outside -min 0.0 $east_out

# Grant and config buses from the top strip, east edge
set east_in [get_ports {gnt_* cfg_valid cfg_write cfg_bcast cfg_part cfg_addr cfg_wdata}]

set_input_delay {*}$outside -max 6.0 $east_in
set_input_delay {*}$outside -min 0.0 $east_in

# port_id is tied to a different constant on each copy, so case analysis
# cannot stand for it here. It is timed as an ordinary east-edge input.
set_input_delay {*}$outside -max 6.0 [get_ports port_id]
set_input_delay {*}$outside -min 0.0 [get_ports port_id]

# Scan ports, east edge
set_input_delay  {*}$outside -max 6.0 [get_ports scan_in]
set_input_delay  {*}$outside -min 0.0 [get_ports scan_in]
set_output_delay {*}$outside -max 6.0 [get_ports scan_out]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out]

# Core reset from the top's last distribution stage, which sits at this pin
# and is released on a clock edge. The reset tree spans the whole 3.5 mm
# strip, so the partition keeps 5.4 ns of the period for it.
set_input_delay {*}$outside -max 3.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

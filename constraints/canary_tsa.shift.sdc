# ============================================================================
# canary_tsa.shift.sdc : top level, scan shift mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ============================================================================
# Shift clocks
# ============================================================================

create_clock -name clk  -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]

set_clock_uncertainty -setup 0.30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk pclk}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ============================================================================
# Mode
# ============================================================================

# Every scan flop takes its scan input, and the reset muxes take rst_n and
# presetn straight from their pins, as the tester drives them during shift.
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
    set_driving_cell -lib_cell sg13g2_buf_4 [get_ports {clk pclk}]
}

# ============================================================================
# Core clock ports
# ============================================================================

# A quarter of the shift period on every port
set core [at_mean_arrival clk]

set core_in  [get_ports {ig*_data ig*_valid snap_in}]
set core_out [get_ports {ig*_ready eg*_data eg*_valid snap_out}]

set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain <= 18} {incr chain} {
    lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}

set_input_delay  {*}$core -max 10.0 $core_in
set_input_delay  {*}$core -min  0.0 $core_in
set_output_delay {*}$core -max 10.0 $core_out
set_output_delay {*}$core -min  0.0 $core_out

set_input_delay  {*}$core -max 10.0 $core_scan_in
set_input_delay  {*}$core -min  0.0 $core_scan_in
set_output_delay {*}$core -max 10.0 $core_scan_out
set_output_delay {*}$core -min  0.0 $core_scan_out

# ============================================================================
# APB clock ports
# ============================================================================

set apb [at_mean_arrival pclk]

set apb_in  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata scan_in[19]}]
set apb_out [get_ports {apb_prdata apb_pready apb_pslverr scan_out[19]}]

set_input_delay  {*}$apb -max 10.0 $apb_in
set_input_delay  {*}$apb -min  0.0 $apb_in
set_output_delay {*}$apb -max 10.0 $apb_out
set_output_delay {*}$apb -min  0.0 $apb_out

# ============================================================================
# Asynchronous resets
# ============================================================================

# In shift the reset muxes carry rst_n and presetn from their pins to every
# flop. The tester changes them at most once a quarter shift period, so
# bound them to 10 ns and drop removal, as in the functional mode.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# ============================================================================
# Crossings between clk and pclk
# ============================================================================

# Chains never mix the two clocks, so the only paths between them are the
# APB bridge handshake and its held words, bounded as in the functional
# mode and with hold dropped for the same reason.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]

# ============================================================================
# canary_tsa.func.sdc : top level, functional mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk  -period 8.695 [get_ports clk]
create_clock -name pclk -period 20.0  [get_ports pclk]

set_clock_uncertainty -setup 0.30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk pclk}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ============================================================================
# Mode
# ============================================================================

# Scan shift and the reset bypass are off in functional capture, so only
# the functional paths through the scan muxes, clock gates and reset muxes
# are timed here.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ============================================================================
# Outside drivers and loads
# ============================================================================

set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# The clock ports stay undriven while the flow writes the timing views,
# because write_timing_model would add that driver to every arc of the view.
if {![info exists ::env(WRITING_VIEWS)]} {
    set_driving_cell -lib_cell sg13g2_buf_4 [get_ports {clk pclk}]
}

# ============================================================================
# Core clock ports
# ============================================================================

set core [at_mean_arrival clk]

# Ingress, west edge
set ingress_in  [get_ports {ig*_data ig*_valid}]
set ingress_out [get_ports {ig*_ready}]

set_input_delay  {*}$core -max 3.5 $ingress_in
set_input_delay  {*}$core -min 0.0 $ingress_in
set_output_delay {*}$core -max 3.5 $ingress_out
set_output_delay {*}$core -min 0.0 $ingress_out

# Egress, east edge
set egress_out [get_ports {eg*_data eg*_valid}]

set_output_delay {*}$core -max 3.5 $egress_out
set_output_delay {*}$core -min 0.0 $egress_out

# Snapshot bus, west to east
set_input_delay  {*}$core -max 3.9 [get_ports snap_in]
set_input_delay  {*}$core -min 0.0 [get_ports snap_in]
set_output_delay {*}$core -max 3.9 [get_ports snap_out]
set_output_delay {*}$core -min 0.0 [get_ports snap_out]

# Scan chains on clk: 0 to 15 in the partitions, 16 to 18 in the top
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain <= 18} {incr chain} {
    lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}

set_input_delay  {*}$core -max 3.5 $core_scan_in
set_input_delay  {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max 3.5 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out

# ============================================================================
# APB clock ports
# ============================================================================

set apb [at_mean_arrival pclk]

# APB slave, north edge
set apb_in  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata}]
set apb_out [get_ports {apb_prdata apb_pready apb_pslverr}]

set_input_delay  {*}$apb -max 10.0 $apb_in
set_input_delay  {*}$apb -min  0.0 $apb_in
set_output_delay {*}$apb -max 10.0 $apb_out
set_output_delay {*}$apb -min  0.0 $apb_out

# Scan chain on pclk
set_input_delay  {*}$apb -max 3.5 [get_ports {scan_in[19]}]
set_input_delay  {*}$apb -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$apb -max 3.5 [get_ports {scan_out[19]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[19]}]

# ============================================================================
# Asynchronous resets
# ============================================================================

# rst_n and presetn are asserted at any time and released through their own
# tsa_reset_sync. Bound each pin to its synchronizer to 4 ns and drop the
# removal check, since the release is retimed by the synchronizer.
set_max_delay 4.0 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# ============================================================================
# Crossings between clk and pclk
# ============================================================================

# The APB bridge passes request and acknowledge through tsa_sync2 and holds
# address, write data and read data stable for the whole handshake. Bound
# every crossing path to one core period, so a word settles before the
# synchronized strobe that takes it, and drop hold, which the handshake
# makes meaningless.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]

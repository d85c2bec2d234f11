# ============================================================================
# canary_tsa_eco.tcl : settings of the top's closing ECO
# ============================================================================
# flow/eco.tcl sources this file after the level's own settings, so that a
# change here reruns the ECO stage alone.

# The closing ECO also repairs the timing that extraction shows: clock
# branches to the far snapshot stations and to the partitions read
# differently once routed, which the estimates before it cannot see.
set eco_timing       1
set eco_hold_margin  0.05
set eco_setup_margin 0.0

# Drivers of the long buses (configuration data, crossbar outputs) have a
# Liberty limit of 0.6 pF. Sign-off read 600.8 fF on one of them where the
# route stage's extraction read less (run 12), so the ECO searches at 0.57 pF.
set eco_max_capacitance 0.57

# Flat timing takes a partition register as the snapshot inputs' reference,
# whose early arrival leaves those paths a few picoseconds short of hold at
# slow (run 17), so each snapshot input gets a delay cell ahead of its input
# buffer. With the partitions' registers balanced to the top's mean, flat
# hold at fast kept +0.245 ns with the cell and about +0.005 ns without it
# (run 24), so the cell stays. The core-clock scan inputs kept 0.137 to
# 0.200 ns in flat timing and 0.199 to 0.261 ns in the top's own timing
# without their cells (run 24), which therefore went.
set eco_delayed_inputs {snap_in*}

# Partition pins whose budget the touch-up keeps at fast, with the
# partition's maximum and minimum (specification, section 14) and the
# uncertainties of the partition's constraints. Run 24's flat timing used
# -0.041 ns at the ingress inputs and -0.069 ns at the data outputs against
# a minimum of 0.0 ns. The ingress inputs have 0.1 ns of setup room at slow,
# so a cell goes there only where the estimate of its slow delay leaves the
# setup figure within its maximum.
set eco_budget_ports {
    {direction in  pins {ig_data* ig_valid}                max 4.0 min 0.0}
    {direction out pins {req_* dat_* cfg_rdata* cfg_ack}   max 6.0 min 0.0}
}
set eco_budget_uncertainty  {setup 0.30 hold 0.05}
set eco_budget_hold_margin  0.02
set eco_budget_setup_margin 0.02
set eco_budget_cells        {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}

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
# buffer.
#
# The top's core-clock scan inputs meet the same reference, and their first
# registers (the configuration response behind its clock gate, and the
# fragment counters) clock up to 0.86 ns after it at slow on the trees of
# release 1.1: flat hold missed by 0.497 ns on scan_in[16] and by 0.023 ns on
# scan_in[18] at fast (run 22). sg13g2_dlygate4sd3_1 gives about 0.56 ns at
# slow and 0.24 ns at fast, so scan_in[16] takes two in series and
# scan_in[17] and scan_in[18] one each; scan_in[19] kept +0.072 ns.
set eco_delayed_inputs {snap_in* {scan_in\[16\]} {scan_in\[17\]} {scan_in\[18\]}}
set eco_delayed_counts {{scan_in\[16\]} 2}

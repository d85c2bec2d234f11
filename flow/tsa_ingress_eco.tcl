# ============================================================================
# tsa_ingress_eco.tcl : settings of the partition's closing ECO
# ============================================================================
# flow/eco.tcl sources this file after the level's own settings, so that a
# change here reruns the ECO stage alone.

# The closing ECO also repairs the hold that extraction shows. Leaf clock
# nets driven by sg13g2_buf_4 read up to 0.15 ns slower at fast once routed
# than on placement estimates, which left a scan path 0.064 ns short of hold
# (run 20).
set eco_timing       1
set eco_hold_margin  0.05
set eco_setup_margin 0.0

# ============================================================================
# canary_tsa.tcl : settings of the top level
# ============================================================================

set design     canary_tsa
set clock_port clk

# The partition is read as a black box; its own RTL goes to its own run.
set blackbox_files {rtl/tsa_ingress.v}
set rtl_files      {}
foreach file [lsort [glob rtl/*.v]] {
    if {[string match rtl/tsa_ig_* $file] || $file eq "rtl/tsa_sram_2p512x32.v"} continue
    lappend rtl_files $file
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set partition_views build/tsa_ingress/views
set macro_lef       [list $partition_views/tsa_ingress.lef]
set macro_gds       [list $partition_views/tsa_ingress.gds]
foreach corner {slow fast typ} {
    set macro_lib($corner) [list $partition_views/tsa_ingress_$corner.lib]
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
set synth_libs   {}
set abc_delay_ps 6500

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The partitions are stacked from north (u_ingress0) to south with 50 um
# channels, 40 um in from the west edge for the ingress buses, and flush with
# the north and south core edges. The top strip of 0.40 mm lies east of them.
set core_margins {4.80 3.78 4.80 3.78}
set strip_width  400
set macro_rows {
    {master tsa_ingress edge west inset 40 start 0 gap 50 end 0 orient R0}
}
set macro_halo {4 4}

# Pin sides follow the data flow: each port beside its partition, the
# snapshot bus at its channel, the core clock and reset at mid height, and
# APB, pclk and scan at the east end of the north edge.
proc bits {name low high} {
    set names {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

set pin_sides {}
foreach port {0 1 2 3} {
    lappend pin_sides [list pattern "ig${port}_*" side west at [list beside u_ingress$port]]
    lappend pin_sides [list pattern "eg${port}_*" side east at [list beside u_ingress$port]]
}
lappend pin_sides [list pattern [bits snap_in 0 63]     side west at {between u_ingress0 u_ingress1}]
lappend pin_sides [list pattern [bits snap_in 64 127]   side west at {between u_ingress2 u_ingress3}]
lappend pin_sides [list pattern [bits snap_out 0 63]    side east at {between u_ingress0 u_ingress1}]
lappend pin_sides [list pattern [bits snap_out 64 127]  side east at {between u_ingress2 u_ingress3}]
lappend pin_sides [list pattern {clk rst_n}             side east at {fraction 0.48 0.52}]
lappend pin_sides [list pattern {apb_* pclk presetn scan_* test_mode} side north at {beyond u_ingress0}]
set pin_layers_horizontal {Metal3 Metal5}
set pin_layers_vertical   {Metal2 Metal4}

# Snapshot stations in the channels at a quarter, half and three quarters of
# the width: bits 63:0 between partitions 0 and 1, bits 127:64 between 2
# and 3. The third stage drives the module port, so it takes that name.
# Each station is 64 registers in 8 rows of 8, 240 um wide.
set fences   {}
set stations {}
foreach stage {1 2 3} register {snap_stage1 snap_stage2 snap_out} fraction {0.25 0.50 0.75} {
    lappend stations [list name snap_low_$stage pattern "u_snapshot.$register\\\[*\\\]_reg" \
        bits {0 63} between {u_ingress0 u_ingress1} at $fraction width 240 columns 8]
    lappend stations [list name snap_high_$stage pattern "u_snapshot.$register\\\[*\\\]_reg" \
        bits {64 127} between {u_ingress2 u_ingress3} at $fraction width 240 columns 8]
}

# Top logic stays out of the channels, so they carry only the snapshot bus
# and its buffers. The 60 um either side of each station take no cell.
set channel_windows {
    {between {u_ingress0 u_ingress1} margin 60}
    {between {u_ingress1 u_ingress2} margin 60}
    {between {u_ingress2 u_ingress3} margin 60}
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# TopMetal2 carries the supply across the die and joins the partitions'
# TopMetal1 pins. TopMetal1 stripes bring it down to the rails of the strip
# and the channels, at a pitch that puts both nets into the west margin.
set supply_pin_layer TopMetal2
set rail_width       0.44
set core_straps {
    {TopMetal1 2.20 40.00 8.00}
    {TopMetal2 8.00 60.00 10.00}
}
set core_connects {
    {Metal1 TopMetal1}
    {TopMetal1 TopMetal2}
}
set macro_grids {
    {name partitions cells tsa_ingress halo {0 0 0 0} straps {}
     connect {{TopMetal1 TopMetal2}}}
}

# ----------------------------------------------------------------------------
# Placement and scan
# ----------------------------------------------------------------------------
set place_density       0.60
# Timing-driven global placement keeps the matcher's long paths short:
# plain placement spread one grant path over 700 um of the strip. (With the
# channels open to top logic it stopped in its own repair, RSZ-2008.)
set timing_driven       1
set place_repair_timing 1
set capture_masters     {}

# Spare groups by region of the data flow, each at that unit's registers.
# Groups follow the units' cell counts, about 1% of the placed cells in all.
set spare_regions {
    {name matcher   prefix u_matcher   groups 14}
    {name crossbar  prefix u_crossbar  groups 3}
    {name egress0   prefix u_egress0   groups 2}
    {name egress1   prefix u_egress1   groups 2}
    {name egress2   prefix u_egress2   groups 2}
    {name egress3   prefix u_egress3   groups 2}
    {name config    prefix u_config    groups 3}
}

# Three chains on clk and one on pclk. They sweep south from the north edge
# and come back.
set scan_chains      {clk {16 17 18} pclk {19}}
set scan_sweep       y
set sync_first_stage "*first_stage_reg"

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
# The tree starts at the mid-height clk pin and runs up and down the strip.
# Clock nets route on Metal4 to TopMetal1, so the tree is estimated with
# Metal4 wires upright and Metal5 across. The partitions' clock pins are
# sinks with the insertion delay of their timing views, which the builder
# balances against the top's own registers.
set clock_wire_layers       {Metal4 Metal5}
set clock_buffer_distance   600
# The partitions' clock pins keep release 1.0's drive, which their views'
# insertion delay assumes.
set clock_block_buffer      sg13g2_buf_16
set clock_cluster_size      8
set clock_cluster_diameter  60
set clock_gate_diameter     150

# The partitions' clock pins are balanced so that their registers' mean
# meets the top's, from the insertion that the partition's views report.
set block_clock_files [dict create tsa_ingress $partition_views/tsa_ingress_slow_clock.txt]

# Each snapshot channel has its own clock trunk, rooted behind the clock
# port's first tree buffer and run along the strip into the channel south of
# the partition that it names.
set clock_trunks {
    {name low  beside u_ingress0 stations {snap_low_1 snap_low_2 snap_low_3}}
    {name high beside u_ingress2 stations {snap_high_1 snap_high_2 snap_high_3}}
}
set trunk_buffer           sg13g2_buf_8
set trunk_pad_buffer       sg13g2_buf_8
set trunk_step             300
set trunk_tolerance        0.10

# Extraction put the stations 0.14 to 0.34 ns later against the strip than
# the estimate did (run 23), so the trunks aim that much ahead.
set trunk_lead             0.10

# Non-default rules on the upper half of the tree took the strip's tracks
# and kept global routing in overflow, so the top's tree has none.
set clock_ndr               none
set hold_margin             0.05

# Repair keeps this much setup slack on estimated wires for what routing
# adds beyond them.
set setup_margin            0.10
set early_clock_masters     {}
set early_clock_pins        {}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set min_route_layer     Metal2
set max_route_layer     TopMetal1
# Clock nets route on Metal4 and up, horizontally on Metal5 (0.68 ohm/um
# against Metal3's 1.54), as the tree was estimated. On Metal3 the branch to
# the first snapshot station came out 2 kohm on one net, and that station
# clocked 1.16 ns after the mean of the port registers (run 10).
set clock_route_layers  {Metal4 TopMetal1}
# The strip is denser than the partition, so it keeps more of Metal2 and
# Metal3 than the partition's settings for a fast detailed route.
set routing_adjustments {Metal2 0.40 Metal3 0.30 Metal4 0.10 Metal5 0.10 TopMetal1 0.10}
set route_gate_wns      -0.25

# Diodes guard the gates that the partitions drive.
set antenna_guarded_masters {tsa_ingress}

# ----------------------------------------------------------------------------
# Final reports
# ----------------------------------------------------------------------------
# Vertical nets at each cut of the strip against its tracks
set report_scripts {scripts/strip_cuts.tcl}

# ============================================================================
# tsa_ingress.tcl : settings of the ingress partition
# ============================================================================

set design         tsa_ingress
set clock_port     clk
set rtl_files      [concat rtl/tsa_ingress.v [lsort [glob rtl/tsa_ig_*.v]] \
                       rtl/tsa_sram_2p512x32.v rtl/tsa_clock_gate.v]
set blackbox_files {}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist
set macro_lef   [list $sram_dir/lef/$sram_master.lef]
set macro_gds   [list $sram_dir/gds/$sram_master.gds]
foreach corner {slow fast typ} {
    set macro_lib($corner) [list $sram_dir/lib/${sram_master}_$sram_corner($corner).lib]
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
set synth_libs $macro_lib(slow)

# ABC maps for delay first and then recovers area against this target, which
# leaves room for wires, clock-to-output and setup.
set abc_delay_ps 6500

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The outline is a full-width strip in the aspect of the first plan (3.55 mm
# by 0.55 mm). Its area is the cell area at the starting utilization plus the
# macro row with its halo. The cell area is that of RTL freeze, so the
# outline stays frozen (3,094.56 x 487.62 um) while the RTL changes.
set utilization      0.52
set frozen_cell_area 419934
set aspect           6.45
set core_margins     {4.80 3.78 4.80 3.78}

# SRAM row along the north edge with pins facing south, in bank and bit order
# from west to east. It starts 0.6 mm from the west edge where the outline
# allows, and always leaves 120 um east of it for the port registers.
set macro_rows {
    {master RM_IHPSG13_2P_512x32_c2_bm_bist edge north start 600 gap 6 end 120 orient R0
     rank {_low _0 _high _1}}
}
set macro_halo {12 20}

# Pin sides: ingress on the west edge, every other pin on the east edge
set pin_sides {
    {pattern {ig_*} side west}
    {pattern {*}    side east}
}
set pin_layers_horizontal {Metal3 Metal5}
set pin_layers_vertical   {Metal2 Metal4}

set fences {}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set supply_pin_layer TopMetal1
set rail_width       0.44
set core_straps {
    {TopMetal1 2.20 75.60 13.60}
}
set core_connects {
    {Metal1 TopMetal1}
}
set macro_grids {
    {name sram cells RM_IHPSG13_2P_512x32_c2_bm_bist halo {0 0 0 0}
     straps {{Metal5 2.00 20.00 6.00}}
     connect {{Metal4 Metal5} {Metal5 TopMetal1}}}
}

# ----------------------------------------------------------------------------
# Placement and scan
# ----------------------------------------------------------------------------
set place_density       0.62
set timing_driven       1
set place_repair_timing 1
set capture_masters     {RM_IHPSG13_2P_512x32_c2_bm_bist}

# The map table is written from the config registers at the east edge but
# read by the framer on every header. Left alone, the placer puts it east and
# the lookup crosses the strip twice, so its entries are held west, under the
# first macro, while the rest is placed (box in um from the core corner).
set anchors {
    {pattern u_map_table.* box {200 0 500 240}}
}

# Spare groups by region of the data flow, each at that unit's registers.
# Groups follow the units' cell counts, about 1% of the placed cells in all.
set spare_regions {
    {name receive      prefix u_receive         groups 2}
    {name framer       prefix u_framer          groups 3}
    {name map_table    prefix u_map_table       groups 2}
    {name request      prefix u_request         groups 1}
    {name queue_write  prefix u_queue_write     groups 3}
    {name burst_read   prefix u_burst_read      groups 2}
    {name config       prefix u_config          groups 2}
    {name descriptors0 prefix g_descriptors[0]  groups 2}
    {name descriptors1 prefix g_descriptors[1]  groups 2}
    {name descriptors2 prefix g_descriptors[2]  groups 2}
    {name descriptors3 prefix g_descriptors[3]  groups 2}
}

# Chains by clock domain and scan port index; they sweep west from the east
# edge and come back.
set scan_chains      {clk {0 1 2 3}}
set scan_sweep       x
set sync_first_stage "*first_stage_reg"

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
# Clock nets route on Metal3 to Metal5, so the tree is estimated with Metal4
# wires. The root is buffered every 600 um on its way from the east pin, and
# a cluster holds at most 8 sinks, the kit's fanout limit. Clock gates get
# clusters of their own size, or the builder joins gates 1.4 mm apart.
set clock_wire_layer        Metal4
set clock_buffer_distance   600
set clock_cluster_size      8
set clock_cluster_diameter  60
set clock_gate_diameter     150
set clock_ndr               half
set hold_margin             0.05

# Repair keeps this much setup slack on estimated wires for what routing
# adds beyond them.
set setup_margin            0.10

# The SRAMs take the clock from their leaf buffer without the delay buffers
# that balance them to the gated registers. Clocked about 0.9 ns early, their
# 6.6 ns read path keeps its slack, and the address has time to spare.
set early_clock_masters     {RM_IHPSG13_2P_512x32_c2_bm_bist}
set early_clock_pins        {A_CLK B_CLK}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set min_route_layer     Metal2
set max_route_layer     Metal5
set clock_route_layers  {Metal3 Metal5}
set routing_adjustments {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}
set route_gate_wns      -0.25

# Hardened blocks that get diodes at their pins before routing
set antenna_guarded_masters {}

# Input ports get a diode inside the core, at most this far from the pin (um)
set port_diode_distance 15

# SRAM inputs get a diode in the row nearest the pin, at most this far from
# it (um): the macro halo and a row
set macro_diode_masters  [list $sram_master]
set macro_diode_distance 30

# ----------------------------------------------------------------------------
# Final reports
# ----------------------------------------------------------------------------
set report_scripts {}

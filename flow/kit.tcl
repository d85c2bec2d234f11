# ============================================================================
# kit.tcl : IHP SG13G2 views, corners and cell choices
# ============================================================================

# ----------------------------------------------------------------------------
# Kit folders
# ----------------------------------------------------------------------------
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------
set tech_lef  $platform_dir/lef/sg13g2_tech.lef
set cell_lef  $platform_dir/lef/sg13g2_stdcell.lef
set cell_gds  $platform_dir/gds/sg13g2_stdcell.gds
set site      CoreSite
set row_pitch 3.78
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------
set corners        {slow fast}
set cell_lib(slow) $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib(fast) $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set cell_lib(typ)  $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# The SRAM views stop at -55 C where the cells stop at -40 C, so both count as the fast corner.
set sram_corner(slow) slow_1p08V_125C
set sram_corner(fast) fast_1p32V_m55C
set sram_corner(typ)  typ_1p20V_25C

# ----------------------------------------------------------------------------
# Cell choices
# ----------------------------------------------------------------------------
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set tie_high       {sg13g2_tiehi L_HI}
set tie_low        {sg13g2_tielo L_LO}
set pass_buffer    {sg13g2_buf_1 A X}
set port_driver    sg13g2_buf_4
set fill_cells     {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
set antenna_cell   sg13g2_antennanp

# Routed nets are judged against the kit's antenna ratios less this share.
# OpenROAD's checker and the kit's deck measure a gate's metal slightly
# differently: one gate that OpenROAD put at 199.8 of 200 on Metal4 read
# 200.6 in the deck, so a margin keeps the repair ahead of the deck.
set antenna_check_margin 0.10

# The kit has no clock buffers of its own, so the tree uses the plain ones.
# Branches take sg13g2_buf_8 and leaves sg13g2_buf_4, which drives a cluster
# of 8 register clock pins within the slew limit. With sg13g2_buf_16 at every
# level the trees took a third of the block's power.
set clock_root_buffer sg13g2_buf_8
set clock_buffers     {sg13g2_buf_8}
set clock_leaf_buffer sg13g2_buf_4

# Estimated slew limit of a leaf at slow. Slew at slow ran 1.6 times that at
# typical on the trial trees, so this keeps leaves near 125 ps at typical
# against the 150 ps limit on clock pins.
set clock_leaf_slew   0.20

# Register groups are balanced to within a window of the registers' mean
# at slow on estimated wires (seconds), and the stage stops on a wider spread
# of all registers. Sign-off's 0.5 ns bar holds only the port registers, and
# late groups behind the delay buffers that the SRAM paths keep cannot be
# brought in, so the stop allows the whole bar.
set clock_balance_window 0.15e-9
set clock_balance_spread 0.50e-9
set clock_balance_rounds 60
# The first round's pad delay is taken long, since a pad too few is added
# in the next round, while one too many leaves its group early once removed.
set clock_pad_buffer     sg13g2_buf_2
set clock_pad_delay      0.16e-9

# Sizes that a clock buffer steps up through where a clock pin behind it
# exceeds clock_leaf_slew (flow/cts.tcl)
set clock_buffer_sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Scan twins of the flops that synthesis maps to
array set scan_twin {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# ----------------------------------------------------------------------------
# Routing grid
# ----------------------------------------------------------------------------
# Cell pins sit on 0.48 um columns and 0.42 um rows, so every lower layer gets
# both pitches. The platform's own tracks miss that grid.
set track_x_pitch 0.48
set track_y_pitch 0.42
set track_layers  {Metal1 Metal2 Metal3 Metal4 Metal5}

# ----------------------------------------------------------------------------
# OpenROAD session set-up
# ----------------------------------------------------------------------------
proc read_timing_views {} {
    global corners cell_lib macro_lib
    define_corners {*}$corners
    foreach corner $corners {
        read_liberty -corner $corner $cell_lib($corner)
        foreach lib $macro_lib($corner) {
            read_liberty -corner $corner $lib
        }
    }
}

# Scan enable stays free in the flow, so its net gets a buffer tree and the
# shift paths get hold repair. Sign-off holds it by case analysis per mode.
# Freed, it needs an input delay, or every scan enable pin is unconstrained;
# a quarter of the core period keeps its tree short.
proc read_constraints {} {
    read_sdc $::env(SDC_FILE)
    unset_case_analysis [get_ports scan_en]
    set_input_delay -clock [get_clocks clk] 2.2 [get_ports scan_en]
}

# Thread counts are pinned so that every run repeats exactly. The detailed
# router has its own.
set threads 4
if {[info exists ::env(NUM_THREADS)]} {
    set threads $::env(NUM_THREADS)
}
set route_threads 8
if {[info exists ::env(ROUTE_THREADS)]} {
    set route_threads $::env(ROUTE_THREADS)
}

# ----------------------------------------------------------------------------
# Wire estimates
# ----------------------------------------------------------------------------
# The platform's values are nominal. Sign-off extracts the slow corner with
# 12% more capacitance and the fast corner with 12% less, and on the routed
# partition nets above 100 fF came out 11% over their estimate (median), so
# the slow corner's estimate carries both factors.
array set wire_cap_scale {slow 1.25 fast 0.88 typ 1.0}

proc set_wire_estimates {} {
    global platform_dir corners wire_cap_scale
    set channel [open $platform_dir/setRC.tcl]
    set lines [split [read $channel] \n]
    close $channel
    foreach corner $corners {
        foreach line $lines {
            if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command arguments]} continue
            set index [lsearch -exact $arguments -capacitance]
            if {$index >= 0} {
                set value [lindex $arguments [expr {$index + 1}]]
                lset arguments [expr {$index + 1}] [expr {$value * $wire_cap_scale($corner)}]
            }
            $command {*}$arguments -corner $corner
        }
    }
}

# Diodes beside the gates that a hardened block drives, for cells added
# after global routing. A driver inside the block may reach its output pin
# only through a higher metal, which the kit's deck credits and the strict
# reading of it does not (run 24: an ECO hold cell on req_slice[45] at 352).
proc guard_block_loads {insts prefix} {
    global antenna_guarded_masters antenna_cell
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $antenna_cell]
    set diodes {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set driver [[$iterm getNet] getFirstOutput]
            if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $antenna_guarded_masters} continue
            set diode [odb::dbInst_create $block $master "${prefix}_[llength $diodes]"]
            [$diode findITerm A] connect [$iterm getNet]
            $diode setLocation {*}[$inst getLocation]
            $diode setPlacementStatus PLACED
            lappend diodes $diode
        }
    }
    return $diodes
}

# The antenna ratios of each layer (ANTENNACUMAREARATIO and ANTENNAAREARATIO
# of the kit's technology view) less antenna_check_margin, for check_antennas
# and repair_antennas on routed nets. The values are taken from the view
# each time, so a database written after this call does not tighten them
# twice.
proc set_antenna_check_margin {} {
    global tech_lef antenna_check_margin
    set channel [open $tech_lef]
    set layer ""
    set ratios {}
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
            set layer $name
        } elseif {[regexp {^\s*(ANTENNACUMAREARATIO|ANTENNAAREARATIO)\s+([0-9.]+)\s*;} $line -> key value]} {
            dict set ratios $layer $key $value
        }
    }
    close $channel
    if {[dict size $ratios] == 0} {
        error "no antenna ratios in $tech_lef"
    }
    set tech [[ord::get_db] getTech]
    set scale [expr {1.0 - $antenna_check_margin}]
    dict for {name keys} $ratios {
        set layer [$tech findLayer $name]
        if {$layer eq "NULL" || ![$layer hasDefaultAntennaRule]} {
            error "antenna ratios of $name in $tech_lef but no rule in the database"
        }
        set rule [$layer getDefaultAntennaRule]
        if {[dict exists $keys ANTENNACUMAREARATIO]} {
            $rule setCAR [expr {[dict get $keys ANTENNACUMAREARATIO] * $scale}]
        }
        if {[dict exists $keys ANTENNAAREARATIO]} {
            $rule setPAR [expr {[dict get $keys ANTENNAAREARATIO] * $scale}]
        }
    }
}

proc set_session_defaults {} {
    global dont_use_cells threads
    set_thread_count $threads
    set_wire_estimates
    set_dont_use $dont_use_cells
}

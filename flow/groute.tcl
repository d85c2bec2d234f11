# ============================================================================
# groute.tcl : diodes at blocks and ports, global route and repair
# ============================================================================

source flow/kit.tcl
source flow/$::env(LEVEL).tcl
set build_dir  $::env(BUILD_DIR)
set report_dir $build_dir/reports

read_db $build_dir/5_cts.odb
read_timing_views
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_session_defaults

set summary [open $report_dir/route_timing.txt w]
proc record {label} {
    global summary
    puts $summary [format "%-34s setup WNS %7.3f  TNS %9.3f  hold WNS %7.3f ns" $label \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] \
        [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    flush $summary
}

# ----------------------------------------------------------------------------
# Diodes at hardened blocks
# ----------------------------------------------------------------------------
# A hardened block guards its inputs with diodes of its own, and its abstract
# gives each pin's gate and diffusion areas. A driver inside may still reach
# its output pin only through a higher metal, so a diode goes beside each
# gate that such a block drives.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diodes 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $antenna_guarded_masters} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getIoType] ne "OUTPUT" || [$iterm getSigType] in {POWER GROUND}} continue
        foreach load [$net getITerms] {
            if {[$load getIoType] ne "INPUT" || [[[$load getInst] getMaster] isBlock]} continue
            set diode [odb::dbInst_create $block $diode_master "block_diode_$diodes"]
            [$diode findITerm A] connect $net
            $diode setLocation {*}[[$load getInst] getLocation]
            $diode setPlacementStatus PLACED
            incr diodes
        }
    }
}
if {$diodes} {
    puts "Diodes at hardened blocks: $diodes"
    global_connect
    detailed_placement
    check_placement -verbose
}

# ----------------------------------------------------------------------------
# Diodes at input ports
# ----------------------------------------------------------------------------
# The level above routes to these pins, and a diode that it places counts
# only from the layer on which its route joins the net. Each input port with
# loads gets a diode inside the core next to its pin, so that the short route
# between them stays on the pin's layer or below. The core's edges are nearly
# full of port logic, and legalization pushed loose diodes up to 56 um away,
# so they are fixed at their pins first and the other cells move aside. One
# that still ends far from its pin stops the stage.
if {[info exists port_diode_distance]} {
    set core        [$block getCoreArea]
    set row_height  [expr {round($row_pitch * $dbu)}]
    set diode_width [$diode_master getWidth]
    set row_orient  {}
    foreach row [$block getRows] {
        dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
    }

    set port_diodes {}
    set taken       {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || ![llength [$net getITerms]]} continue
        set pin [$bterm getBBox]
        set x [expr {min(max([$pin xCenter], [$core xMin]), [$core xMax] - $diode_width)}]
        set y [expr {min(max([$pin yCenter], [$core yMin]), [$core yMax] - $row_height)}]
        set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
        set step [expr {[$pin xCenter] < [$core xCenter] ? $diode_width : -$diode_width}]
        while {[dict exists $taken $x,$y]} {
            set x [expr {$x + $step}]
        }
        dict set taken $x,$y 1

        set diode [odb::dbInst_create $block $diode_master "port_diode_[expr {[llength $port_diodes] / 2}]"]
        [$diode findITerm A] connect $net
        $diode setOrient [dict get $row_orient $y]
        $diode setLocation $x $y
        $diode setPlacementStatus FIRM
        lappend port_diodes $diode $bterm
    }
    global_connect
    detailed_placement
    check_placement -verbose

    set report [open $report_dir/port_diodes.txt w]
    puts $report [format "%-16s %-8s %-16s %12s" port layer diode "distance_um"]
    set far {}
    foreach {diode bterm} $port_diodes {
        set pin [$bterm getBBox]
        set box [$diode getBBox]
        set dx  [expr {max(0, [$box xMin] - [$pin xMax], [$pin xMin] - [$box xMax])}]
        set dy  [expr {max(0, [$box yMin] - [$pin yMax], [$pin yMin] - [$box yMax])}]
        set distance [expr {double($dx + $dy) / $dbu}]
        set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
        puts $report [format "%-16s %-8s %-16s %12.2f" [$bterm getName] $layer [$diode getName] $distance]
        if {$distance > $port_diode_distance} {
            lappend far "[$bterm getName] [format %.2f $distance] um"
        }
    }
    close $report
    puts "Diodes at input ports: [expr {[llength $port_diodes] / 2}]"
    if {[llength $far]} {
        error "diodes more than $port_diode_distance um from their pins: [join $far {, }]"
    }
}

# ----------------------------------------------------------------------------
# Diodes at SRAM inputs
# ----------------------------------------------------------------------------
# An SRAM's abstract gives each input its gate area and the Metal2 inside the
# macro, but not the Metal3 between the pin and the gates, so the router's
# ratio at an SRAM input reads up to 67 below the kit's deck on the merged
# layout, and its repair leaves such a net alone (run 29: 187.9 against
# 255.2 at B_ADDR[5], 189.1 against 210.5 at A_CLK). Each SRAM input that a
# tie cell does not drive gets a diode in the row nearest its pin, fixed
# there before legalization, so that the route between them stays short and
# low. One that still ends far from its pin stops the stage.
if {[info exists macro_diode_masters]} {
    set row_height  [expr {round($row_pitch * $dbu)}]
    set diode_width [$diode_master getWidth]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [list [$box xMin] [$box xMax] [$box yMin] [$row getOrient]]
    }
    set tie_masters [list [lindex $tie_high 0] [lindex $tie_low 0]]
    set macro_diodes {}
    set taken {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $macro_diode_masters} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getIoType] ne "INPUT" || [$iterm getSigType] in {POWER GROUND}} continue
            set driver [$net getFirstOutput]
            if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] in $tie_masters} continue
            set pin [$iterm getBBox]
            # The row whose near edge lies closest to the pin and that
            # reaches under it
            set best {}
            foreach row $rows {
                lassign $row x0 x1 y0 orient
                if {[$pin xCenter] < $x0 || [$pin xCenter] + $diode_width > $x1} continue
                set gap [expr {min(abs($y0 - [$pin yCenter]), abs($y0 + $row_height - [$pin yCenter]))}]
                if {$best eq "" || $gap < [lindex $best 0]} {
                    set best [list $gap $x0 $x1 $y0 $orient]
                }
            }
            if {$best eq ""} {
                error "no row under the pin [$inst getName]/[[$iterm getMTerm] getName]"
            }
            lassign $best gap x0 x1 y orient
            set x [expr {$x0 + ([$pin xCenter] - $x0) / $diode_width * $diode_width}]
            set offset 0
            while {[dict exists $taken $x,$y]} {
                # Alternate right and left of the pin
                incr offset
                set x [expr {$x + ($offset % 2 ? $offset : -$offset) * $diode_width}]
            }
            dict set taken $x,$y 1

            set diode [odb::dbInst_create $block $diode_master "macro_diode_[expr {[llength $macro_diodes] / 2}]"]
            [$diode findITerm A] connect $net
            $diode setOrient $orient
            $diode setLocation $x $y
            $diode setPlacementStatus FIRM
            lappend macro_diodes $diode $iterm
        }
    }
    global_connect
    detailed_placement
    check_placement -verbose

    set report [open $report_dir/macro_diodes.txt w]
    puts $report [format "%-40s %-16s %12s" pin diode "distance_um"]
    set far {}
    foreach {diode iterm} $macro_diodes {
        set pin [$iterm getBBox]
        set box [$diode getBBox]
        set dx  [expr {max(0, [$box xMin] - [$pin xMax], [$pin xMin] - [$box xMax])}]
        set dy  [expr {max(0, [$box yMin] - [$pin yMax], [$pin yMin] - [$box yMax])}]
        set distance [expr {double($dx + $dy) / $dbu}]
        set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        puts $report [format "%-40s %-16s %12.2f" $name [$diode getName] $distance]
        if {$distance > $macro_diode_distance} {
            lappend far "$name [format %.2f $distance] um"
        }
    }
    close $report
    puts "Diodes at SRAM inputs: [expr {[llength $macro_diodes] / 2}]"
    if {[llength $far]} {
        error "diodes more than $macro_diode_distance um from their pins: [join $far {, }]"
    }
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Crowded Metal2 slows the detailed router most, so it keeps the most room.
# Without -allow_congestion the stage stops on any overflow.
set_routing_layers -signal $min_route_layer-$max_route_layer -clock [join $clock_route_layers -]
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $report_dir/route_congestion.rpt -verbose

estimate_parasitics -global_routing
record "global route"

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
# The cells that the repair puts on a net that a hardened block drives get a
# diode beside them, as the diodes above stand beside the earlier loads (run
# 29: hold9626 on dat_data[34] at 252.1, its net's diode beside the register
# that it now drives).
set start_insts {}
foreach inst [$block getInsts] {
    dict set start_insts [$inst getName] 1
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
set repair_insts {}
foreach inst [$block getInsts] {
    if {![dict exists $start_insts [$inst getName]]} {
        lappend repair_insts $inst
    }
}
set repair_diodes [guard_block_loads $repair_insts groute_block_diode]
puts "Diodes beside repair cells on block nets: [llength $repair_diodes]"
detailed_placement
check_placement -verbose
global_route -end_incremental

estimate_parasitics -global_routing
record "global route, repaired"
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} > $report_dir/groute_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 10 \
    -format full_clock_expanded > $report_dir/groute_hold_paths.txt

# Detailed routing takes most of the stage, so it starts only with timing
# nearly met.
set groute_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
close $summary
save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $report_dir/groute.png
if {$groute_wns < $route_gate_wns} {
    write_db $build_dir/6_groute_stopped.odb
    error "setup WNS $groute_wns ns on global routes is below $route_gate_wns ns; not routing"
}

# Diodes where the global routes break the antenna rule, before the
# detailed router takes them
repair_antennas $antenna_cell -iterations 5 -ratio_margin 20
check_placement -verbose
write_db $build_dir/6_groute.odb


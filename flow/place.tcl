# ============================================================================
# place.tcl : global placement, scan chains, repair and legalization
# ============================================================================

source flow/kit.tcl
source flow/$::env(LEVEL).tcl
set build_dir  $::env(BUILD_DIR)
set report_dir $build_dir/reports

read_db $build_dir/3_pdn.odb
read_timing_views
read_constraints
set_session_defaults

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
set placement_options [list -density $place_density]
if {$timing_driven} {
    lappend placement_options -timing_driven
}
global_placement {*}$placement_options

# ----------------------------------------------------------------------------
# Anchored units
# ----------------------------------------------------------------------------
# Each anchored unit is scaled into its box and held there while the rest is
# placed again, then released for legalization.
if {[info exists anchors] && [llength $anchors]} {
    set core [$block getCoreArea]
    set held {}
    foreach anchor $anchors {
        set members {}
        set xs {}
        set ys {}
        foreach inst [$block getInsts] {
            if {![string match [dict get $anchor pattern] [string map {\\ {}} [$inst getName]]]} continue
            lappend members $inst
            lassign [$inst getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        if {![llength $members]} {
            error "anchor [dict get $anchor pattern] matches no instance"
        }
        set x_low  [tcl::mathfunc::min {*}$xs]
        set x_span [expr {max(1, [tcl::mathfunc::max {*}$xs] - $x_low)}]
        set y_low  [tcl::mathfunc::min {*}$ys]
        set y_span [expr {max(1, [tcl::mathfunc::max {*}$ys] - $y_low)}]

        lassign [dict get $anchor box] box_x0 box_y0 box_x1 box_y1
        set box_x0 [expr {[$core xMin] + round($box_x0 * $dbu)}]
        set box_y0 [expr {[$core yMin] + round($box_y0 * $dbu)}]
        set box_x1 [expr {[$core xMin] + round($box_x1 * $dbu)}]
        set box_y1 [expr {[$core yMin] + round($box_y1 * $dbu)}]
        foreach inst $members {
            lassign [$inst getLocation] x y
            set x [expr {$box_x0 + round(double($x - $x_low) / $x_span * ($box_x1 - $box_x0))}]
            set y [expr {$box_y0 + round(double($y - $y_low) / $y_span * ($box_y1 - $box_y0))}]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            lappend held $inst
        }
        puts "Anchored [dict get $anchor pattern]: [llength $members] instances"
    }

    global_placement {*}$placement_options
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}

# ----------------------------------------------------------------------------
# Stations
# ----------------------------------------------------------------------------
# The floorplan held each station's registers in place; they are released
# for legalization and repair.
if {[info exists stations] && [llength $stations]} {
    set released 0
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
            $inst setPlacementStatus PLACED
            incr released
        }
    }
    puts "Station registers released: $released"
}

# ----------------------------------------------------------------------------
# Macro output registers
# ----------------------------------------------------------------------------
# A register fed straight by a macro output goes under that pin, on the
# first row below the halo, so the read path keeps its short wire.
lassign $macro_halo halo_x halo_y
set captured 0
foreach macro [$block getInsts] {
    if {[[$macro getMaster] getName] ni $capture_masters} continue
    set bottom [[$macro getBBox] yMin]
    foreach iterm [$macro getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set loads {}
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} {
                lappend loads $load
            }
        }
        if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} continue
        set flop [[lindex $loads 0] getInst]
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [[$flop getMaster] getWidth] / 2}]
        set y [expr {$bottom - int(($halo_y + $row_pitch) * $dbu)}]
        $flop setLocation $x $y
        incr captured
    }
}
puts "Registers under macro outputs: $captured"

source flow/spares.tcl

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Flops of one clock domain are cut into equal bands across the sweep axis.
# Each chain leaves its ports' edge along one half of its band and comes back
# along the other, through 20 um bins that alternate direction.
proc clock_root {iterm} {
    global block
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

# Bus bits may carry escaped brackets in the database.
proc find_port {name} {
    global block
    foreach bterm [$block getBTerms] {
        if {[string map {\\ {}} [$bterm getName]] eq $name} {
            return $bterm
        }
    }
    error "no port $name"
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set domains [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
    set root [clock_root [$inst findITerm CLK]]
    lassign [centre $inst] x y
    dict lappend domains $root [list $inst $x $y]
}

set sweep_index [expr {$scan_sweep eq "x" ? 1 : 2}]
set cross_index [expr {$scan_sweep eq "x" ? 2 : 1}]
set bin [expr {int(20 * $dbu)}]

set chain_report [open $report_dir/scan_chains.txt w]
foreach {domain ports} $scan_chains {
    if {![dict exists $domains $domain]} {
        error "no scan flops in clock domain $domain"
    }
    set flops [lsort -integer -index $cross_index [dict get $domains $domain]]
    set count [llength $flops]
    set chains [llength $ports]

    for {set index 0} {$index < $chains} {incr index} {
        set port    [lindex $ports $index]
        set first   [expr {$index * $count / $chains}]
        set last    [expr {($index + 1) * $count / $chains - 1}]
        set members [lrange $flops $first $last]

        set scan_in  [find_port "scan_in\[$port\]"]
        set scan_out [find_port "scan_out\[$port\]"]
        set port_box [$scan_in getBBox]
        set port_sweep [expr {$scan_sweep eq "x" ? [$port_box xMin] : [$port_box yMin]}]
        set half     [expr {[llength $members] / 2}]
        set outbound [lrange $members 0 [expr {$half - 1}]]
        set inbound  [lrange $members $half end]

        set order {}
        foreach part [list $outbound $inbound] towards {0 1} {
            set binned {}
            foreach flop $part {
                set distance [expr {abs([lindex $flop $sweep_index] - $port_sweep)}]
                lappend binned [list [expr {$distance / $bin}] [lindex $flop $cross_index] $flop]
            }
            set binned [lsort -integer -index 0 [lsort -integer -index 1 $binned]]
            if {$towards} {
                set binned [lreverse $binned]
            }
            set column {}
            set current ""
            set flip 0
            foreach item $binned {
                if {[lindex $item 0] ne $current} {
                    if {[llength $column]} {
                        lappend order {*}[expr {$flip ? [lreverse $column] : $column}]
                        set flip [expr {!$flip}]
                    }
                    set column {}
                    set current [lindex $item 0]
                }
                lappend column [lindex $item 2 0]
            }
            lappend order {*}[expr {$flip ? [lreverse $column] : $column}]
        }

        # A chain never ends on the first stage of a synchronizer.
        if {[string match $sync_first_stage [[lindex $order end] getName]]} {
            set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
        }

        # Stitch: scan_in, Q to SCD along the chain, last Q to scan_out
        set previous [$scan_in getNet]
        foreach flop $order {
            [$flop findITerm SCD] connect $previous
            set q [$flop findITerm Q]
            if {[$q getNet] eq "NULL"} {
                $q connect [odb::dbNet_create $block "[$flop getName]_scan"]
            }
            set previous [$q getNet]
        }
        # The RTL ties scan_out low; that tie goes.
        set old [$scan_out getNet]
        foreach iterm [$old getITerms] {
            if {[[$iterm getInst] getMaster] eq [[ord::get_db] findMaster [lindex $tie_low 0]]} {
                odb::dbInst_destroy [$iterm getInst]
            }
        }
        $scan_out connect $previous
        if {![llength [$old getITerms]]} {
            odb::dbNet_destroy $old
        }

        puts $chain_report [format "scan_in\[%d\] %-6s %5d flops  first %s  last %s" $port $domain \
            [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
    }
}
close $chain_report

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------
buffer_ports -inputs -outputs -buffer_cell $port_driver
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring

if {$place_repair_timing} {
    estimate_parasitics -placement
    repair_timing -setup -repair_tns 100
    detailed_placement
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_checks -path_delay max -scenes slow -path_group $clock_port -group_path_count 10 \
    -format full_clock_expanded -fields {slew capacitance fanout} > $report_dir/place_setup_paths.txt
report_checks -path_delay max -scenes slow -group_path_count 200 -format end > $report_dir/place_setup_ends.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -format end > $report_dir/place_hold_ends.txt

set summary [open $report_dir/place_timing.txt w]
puts $summary [format "%-28s %10.3f ns" "setup WNS" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "%-28s %10.3f ns" "setup TNS" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "%-28s %10.3f ns" "hold WNS, ideal clocks" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $summary
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.txt

global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# ----------------------------------------------------------------------------
# Placement gate
# ----------------------------------------------------------------------------
# The stage fails on an unconstrained endpoint, an illegal macro or a supply
# pin left open. SDC names that match nothing are caught in the log by make.
sta::redirect_string_begin
check_setup -unconstrained_endpoints -verbose
set unconstrained [sta::redirect_string_end]
if {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $unconstrained -> count]} {
    puts $unconstrained
    error "$count unconstrained endpoints"
}

set core    [$block getCoreArea]
set grid    [[ord::get_db_tech] getManufacturingGrid]
set macros  {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isFixed]} {
        error "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        error "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "macros $name and [$other getName] overlap"
        }
    }
    lappend macros $inst
}

set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            incr open_supplies
        }
    }
}
if {$open_supplies} {
    error "$open_supplies supply pins are not connected"
}
puts "placement gate: [llength $macros] macros legal, no unconstrained endpoint, every supply pin connected"

write_db $build_dir/4_place.odb

save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $report_dir/place.png

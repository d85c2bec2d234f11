# ============================================================================
# eco.tcl : electrical and timing repair on a routed level
# ============================================================================

source flow/kit.tcl
source flow/$::env(LEVEL).tcl
if {[file exists flow/$::env(LEVEL)_eco.tcl]} {
    source flow/$::env(LEVEL)_eco.tcl
}
set build_dir  $::env(BUILD_DIR)
set report_dir $build_dir/reports
set eco_start  [clock seconds]

read_db $build_dir/7_final.odb
set_antenna_check_margin
read_timing_views
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_session_defaults

set block [ord::get_db_block]

# Pins over a slew, capacitance or fanout limit, by kind
proc violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    set text [sta::redirect_string_end]
    set kind ""
    set found {slew {} capacitance {} fanout {}}
    foreach line [split $text \n] {
        if {[regexp {^max (slew|capacitance|fanout)} $line -> kind]} continue
        if {[regexp {^\s*(\S+)\s.*\(VIOLATED\)} $line -> pin]} {
            dict lappend found $kind $pin
        }
    }
    dict map {kind pins} $found {lsort -unique $pins}
}

set summary [open $report_dir/eco_summary.txt w]
proc record {label} {
    global summary eco_start
    set found [violators]
    puts $summary [format "%-16s setup WNS %7.3f  TNS %8.3f  hold WNS %7.3f ns  slew %3d  cap %3d  fanout %3d  %5d s" \
        $label \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] \
        [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]] \
        [llength [dict get $found slew]] \
        [llength [dict get $found capacitance]] \
        [llength [dict get $found fanout]] \
        [expr {[clock seconds] - $eco_start}]]
    flush $summary
    return $found
}

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------
# These are the route stage's own extraction of this routing. Extraction in
# this session would drop the router's patches before the database is
# written, so it runs only at the end.
foreach corner $corners {
    read_spef -corner $corner $build_dir/6_route_$corner.spef
}
# A level may search with a tighter capacitance limit than Liberty's, since
# sign-off's extraction can read a little more than the route stage's.
if {[info exists eco_max_capacitance]} {
    set_max_capacitance $eco_max_capacitance [current_design]
}
set start_violators [record "before"]
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $report_dir/eco_before_electrical.txt

# ----------------------------------------------------------------------------
# Violators
# ----------------------------------------------------------------------------
set repair_nets {}
foreach pin_name [concat {*}[dict values $start_violators]] {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL"} {
        set net [get_nets -of_objects [get_ports $pin_name]]
    } else {
        set net [get_nets -of_objects $pin]
    }
    lappend repair_nets [get_full_name $net]
}
set repair_nets [lsort -unique $repair_nets]
puts "ECO nets: [join $repair_nets {, }]"

# Wire capacitance at the slow corner
proc wire_caps {names} {
    set scene [sta::find_scene slow]
    lmap name $names {[sta::find_net $name] wire_capacitance $scene max}
}
set extracted_caps [wire_caps $repair_nets]

# ----------------------------------------------------------------------------
# Estimates for repair
# ----------------------------------------------------------------------------
remove_fillers

set_routing_layers -signal $min_route_layer-$max_route_layer -clock [join $clock_route_layers -]
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Repair runs on estimates, because a new net has no extracted parasitics
# and would count as a bare pin load. They are scaled up until no
# violator's wire is lighter than extracted, so new wires are not judged
# lighter than routing will make them.
estimate_parasitics -placement
set wire_scale 1.0
foreach extracted $extracted_caps estimated [wire_caps $repair_nets] {
    if {$estimated > 0} {
        set wire_scale [expr {max($wire_scale, $extracted / $estimated)}]
    }
}
set flow_cap_scale [array get wire_cap_scale]
foreach corner $corners {
    set wire_cap_scale($corner) [expr {$wire_cap_scale($corner) * $wire_scale}]
}
set_wire_estimates
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Netlist and places before the repair
set start_master [dict create]
set start_place  [dict create]
foreach inst [$block getInsts] {
    dict set start_master [$inst getName] [[$inst getMaster] getName]
    dict set start_place  [$inst getName] [$inst getLocation]
}
set start_pins [dict create]
foreach net [$block getNets] {
    dict set start_pins [$net getName] [lsort [lmap iterm [$net getITerms] {
        list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
}

# Every net that is not over a limit is held, so repair works only on the
# violators. The margins leave room for detours of the new wires.
set held_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set sta_net [sta::find_net [$net getName]]
    if {[get_full_name $sta_net] ni $repair_nets} {
        lappend held_nets $sta_net
    }
}
set_dont_touch $held_nets
repair_design -slew_margin 20 -cap_margin 20

proc changed_cells {} {
    global block start_master
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $start_master $name] \
                || [dict get $start_master $name] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        }
    }
    return $changed
}

# Hold through changed cells
# Hold is judged on the flow's own estimates, since the scaled ones make
# every path slower. Held nets stay held, so hold buffers can go only on
# the repaired nets.
array set wire_cap_scale $flow_cap_scale
set_wire_estimates
estimate_parasitics -placement

proc hold_through {insts} {
    set pins {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} {
                lappend pins [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    set slack 1.0
    foreach path_end [find_timing_paths -through $pins -path_delay min -group_path_count 1] {
        set slack [expr {min($slack, [sta::time_sta_ui [$path_end slack]])}]
    }
    return $slack
}
set hold_changed 0.0
if {[llength [changed_cells]]} {
    set hold_changed [hold_through [changed_cells]]
    puts $summary [format "%-16s hold WNS %7.3f ns through changed cells, estimated" "repaired" $hold_changed]
}
if {$hold_changed < 0} {
    repair_timing -hold -hold_margin 0.0
    set hold_changed [hold_through [changed_cells]]
    puts $summary [format "%-16s hold WNS %7.3f ns through changed cells, estimated" "hold repaired" $hold_changed]
}
flush $summary
unset_dont_touch $held_nets

# ----------------------------------------------------------------------------
# Timing on the extracted parasitics
# ----------------------------------------------------------------------------
# A level that sets eco_timing also repairs the hold and setup misses of its
# extraction. The route stage's parasitics are read again so that repair
# sees the routed wires, clock nets included; a net that the repair above
# created has none, and counts with its pin loads only, which the margins
# cover.
if {[info exists eco_timing] && $eco_timing} {
    foreach corner $corners {
        read_spef -corner $corner $build_dir/6_route_$corner.spef
    }
    puts $summary [format "%-16s setup WNS %7.3f  TNS %8.3f  hold WNS %7.3f ns" "timing before" \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] \
        [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    repair_timing -hold -hold_margin $eco_hold_margin
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
    puts $summary [format "%-16s setup WNS %7.3f  TNS %8.3f  hold WNS %7.3f ns, extracted and new nets bare" \
        "timing repaired" \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] \
        [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    flush $summary
}

# ----------------------------------------------------------------------------
# Changed cells and nets
# ----------------------------------------------------------------------------
set new_insts {}
foreach inst [changed_cells] {
    if {![dict exists $start_master [$inst getName]]} {
        lappend new_insts $inst
    }
}
set eco_diodes [guard_block_loads $new_insts eco_block_diode]
puts $summary [format "%-16s %6d" "block diodes" [llength $eco_diodes]]
set changed_insts [changed_cells]

# Only new and resized cells move in legalization.
set locked_insts {}
foreach inst [$block getInsts] {
    if {$inst in $changed_insts || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked_insts $inst
}
detailed_placement
foreach inst $locked_insts {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set touched_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] {
        list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
    set changed [expr {![dict exists $start_pins $name] || [dict get $start_pins $name] ne $pins}]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst in $changed_insts || [$inst getLocation] ne [dict get $start_place [$inst getName]]} {
            set changed 1
        }
    }
    if {$changed} {
        lappend touched_nets $net
    }
}

set eco_log [open $report_dir/eco_changes.txt w]
foreach inst $changed_insts {
    set name [$inst getName]
    set start [expr {[dict exists $start_master $name] ? [dict get $start_master $name] : "new"}]
    puts $eco_log [format "cell %-28s %-20s %s" $name $start [[$inst getMaster] getName]]
}
foreach net $touched_nets {
    puts $eco_log [format "net  %s" [$net getName]]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
close $eco_log

global_route -end_incremental

# ----------------------------------------------------------------------------
# Detailed route and antenna rounds
# ----------------------------------------------------------------------------
set_thread_count $route_threads
detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1

set antenna_round 0
while {[check_antennas -report_file $report_dir/eco_antennas.rpt] && $antenna_round < 4} {
    incr antenna_round
    puts "Antenna round $antenna_round"
    repair_antennas $antenna_cell -iterations 5 -ratio_margin 20
    detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
}
set_thread_count $threads

filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Route reports
# ----------------------------------------------------------------------------
set markers 0
if {[file exists $report_dir/eco_drc.rpt]} {
    set channel [open $report_dir/eco_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
set antenna_nets [check_antennas -report_file $report_dir/eco_antennas.rpt]

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------
write_db $build_dir/8_eco.odb
write_def $build_dir/8_eco.def
write_verilog $build_dir/8_eco.v

set lefs [concat [list $tech_lef $cell_lef] $macro_lef]
set gds_files [concat [list $cell_gds] $macro_gds]
exec klayout -zz -rd design=$design -rd def_file=$build_dir/8_eco.def \
    -rd lef_files=[join $lefs ,] -rd gds_files=[join $gds_files ,] \
    -rd map_file=$platform_dir/sg13g2.map -rd out_file=$build_dir/eco.gds \
    -r flow/stream.py >@stdout 2>@stderr

# ----------------------------------------------------------------------------
# Extraction and reports
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/8_eco.spef
foreach corner $corners scale {1.12 0.88} {
    set channel [open $build_dir/8_eco.spef]
    set text [read $channel]
    close $channel
    set channel [open $build_dir/8_eco_$corner.spef w]
    puts -nonewline $channel [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
    close $channel
    read_spef -corner $corner $build_dir/8_eco_$corner.spef
}
record "after"

report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $report_dir/eco_after_electrical.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} > $report_dir/eco_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 10 \
    -format full_clock_expanded > $report_dir/eco_hold_paths.txt

puts $summary ""
puts $summary [format "%-16s %6d" "cells changed" [llength $changed_insts]]
puts $summary [format "%-16s %6d" "nets ripped up" [llength $touched_nets]]
puts $summary [format "%-16s %6d" "router markers" $markers]
puts $summary [format "%-16s %6d" "antenna nets" $antenna_nets]
puts $summary [format "%-16s %6d" "antenna rounds" $antenna_round]
puts $summary [format "%-16s %6d s" "runtime" [expr {[clock seconds] - $eco_start}]]
close $summary

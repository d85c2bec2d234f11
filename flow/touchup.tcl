# ============================================================================
# touchup.tcl : one cell at each hold or slew miss left by the ECO
# ============================================================================
# Reads the ECO's database and extraction. Where the extraction shows a few
# hold or slew misses (at most eco_touchup_limit), each missing pin gets one
# cell on its own branch of the net, a delay cell for hold and a buffer
# beside the pin for slew, so that only that branch and the new cell are
# routed again. A wide repair reroutes many nets and moves the hold of their
# neighbours (runs 13 and 14), and the ECO's reroute of its neighbours put
# an SRAM address pin over its slew limit (run 24). The result is
# 9_touchup.odb with touchup.gds and its extraction; without a miss they
# are the ECO's own.

source flow/kit.tcl
source flow/$::env(LEVEL).tcl
if {[file exists flow/$::env(LEVEL)_eco.tcl]} {
    source flow/$::env(LEVEL)_eco.tcl
}
set build_dir  $::env(BUILD_DIR)
set report_dir $build_dir/reports

# At most this many misses are touched up; more are left to the ECO.
set eco_touchup_limit 10
set eco_hold_cell     sg13g2_dlygate4sd1_1
set eco_slew_cell     sg13g2_buf_4

# Delayed inputs take the longer delay cell: on the trees of release 1.1 the
# partitions' registers clock about 0.2 ns ahead of the strip's at fast, so
# flat timing, whose reference register is a partition register, left the
# snapshot inputs 0.069 ns short of hold at fast behind sg13g2_dlygate4sd1_1
# (run 21).
if {![info exists eco_delayed_cell]} {
    set eco_delayed_cell sg13g2_dlygate4sd3_1
}

read_db $build_dir/8_eco.odb
read_timing_views
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_session_defaults
foreach corner $corners {
    read_spef -corner $corner $build_dir/8_eco_$corner.spef
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set summary [open $report_dir/touchup_summary.txt w]

# The ECO's files stand unchanged where nothing is to be done.
proc keep_eco_files {} {
    global build_dir corners
    file copy -force $build_dir/8_eco.odb $build_dir/9_touchup.odb
    file copy -force $build_dir/8_eco.def $build_dir/9_touchup.def
    file copy -force $build_dir/8_eco.v $build_dir/9_touchup.v
    file copy -force $build_dir/eco.gds $build_dir/touchup.gds
    file copy -force $build_dir/8_eco.spef $build_dir/9_touchup.spef
    foreach corner $corners {
        file copy -force $build_dir/8_eco_$corner.spef $build_dir/9_touchup_$corner.spef
    }
}

# ----------------------------------------------------------------------------
# Hold misses
# ----------------------------------------------------------------------------
set misses {}
foreach path_end [find_timing_paths -path_delay min -scenes fast -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max 0] {
    lappend misses [get_full_name [$path_end pin]]
}
set misses [lsort -unique $misses]
puts $summary [format "%-16s %d hold misses on the extraction" "touch-up" [llength $misses]]
if {[llength $misses] > $eco_touchup_limit} {
    puts $summary "touch-up         more misses than $eco_touchup_limit, left to the next ECO"
    set misses {}
}

# Input pins over their slew limit at any corner, clock pins aside
set slew_misses {}
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
foreach line [split $text \n] {
    if {![regexp {^\s*(\S+)\s.*\(VIOLATED\)} $line -> pin_name]} continue
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || [get_property $pin direction] ne "input"} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {[[$iterm getNet] getSigType] eq "CLOCK"} continue
    lappend slew_misses [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}
set slew_misses [lsort -unique $slew_misses]
puts $summary [format "%-16s %d slew misses on the extraction" "touch-up" [llength $slew_misses]]
if {[llength $slew_misses] > $eco_touchup_limit} {
    puts $summary "touch-up         more slew misses than $eco_touchup_limit, left to the next ECO"
    set slew_misses {}
}

# Input ports whose first cell takes a delay cell ahead of it, where flat
# timing across both levels keeps less hold than the level's own views show.
if {![info exists eco_delayed_inputs]} {
    set eco_delayed_inputs {}
}
# eco_delayed_counts gives the number of delay cells in series for a pattern
# of eco_delayed_inputs; a pattern that it does not name takes one.
if {![info exists eco_delayed_counts]} {
    set eco_delayed_counts {}
}
set delayed {}
set counts {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set count 0
    foreach pattern $eco_delayed_inputs {
        if {[string match $pattern $name]} {
            set count 1
            if {[dict exists $eco_delayed_counts $pattern]} {
                set count [dict get $eco_delayed_counts $pattern]
            }
        }
    }
    if {!$count || [$bterm getNet] eq "NULL"} continue
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            lappend delayed $pin_name
            dict set counts $pin_name $count
        }
    }
}
puts $summary [format "%-16s %d input pins delayed" "touch-up" [llength $delayed]]
set cells {}
foreach pin_name $misses {
    dict set cells $pin_name $eco_hold_cell
    dict set counts $pin_name 1
}
foreach pin_name $delayed {
    dict set cells $pin_name $eco_delayed_cell
}
foreach pin_name $slew_misses {
    dict set cells $pin_name $eco_slew_cell
    dict set counts $pin_name 1
}
set misses [concat $misses $delayed $slew_misses]
if {![llength $misses]} {
    close $summary
    keep_eco_files
    exit
}

# ----------------------------------------------------------------------------
# Delay cells
# ----------------------------------------------------------------------------
remove_fillers
set_routing_layers -signal $min_route_layer-$max_route_layer -clock [join $clock_route_layers -]
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set new_insts {}
set touched {}
set index 0
foreach pin_name $misses {
    set cell [dict get $cells $pin_name]
    set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
    lassign [[$iterm getInst] getLocation] x y
    if {$pin_name in $slew_misses} {
        set x [[$iterm getBBox] xCenter]
        set y [[$iterm getBBox] yCenter]
    }
    # Each further cell goes ahead of the one inserted before it.
    set load_name $pin_name
    for {set n 0} {$n < [dict get $counts $pin_name]} {incr n} {
        set pin [get_pins $load_name]
        set net [get_nets -of_objects $pin]
        lappend touched [get_full_name $net]
        insert_buffer -buffer_cell $cell -net $net -load_pins $pin \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name hold_touchup_$index -net_name hold_touchup_net_$index
        set driver NULL
        foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![string match hold_touchup_* [$driver getName]]} {
            error "touch-up: no delay cell drives $load_name after insert_buffer"
        }
        set load_name [$driver getName]/A
        puts $summary [format "%-16s %s behind %s" "touch-up" $cell $pin_name]
        incr index
    }
}

# insert_buffer appends a number to the names that it is given.
foreach inst [$block getInsts] {
    if {[string match hold_touchup_* [$inst getName]]} {
        lappend new_insts $inst
    }
}
foreach net [$block getNets] {
    if {[string match hold_touchup_net_* [$net getName]]} {
        lappend touched [$net getName]
    }
}
puts $summary [format "%-16s %d delay cells" "touch-up" [llength $new_insts]]
set touchup_diodes [guard_block_loads $new_insts touchup_block_diode]
puts $summary [format "%-16s %d block diodes" "touch-up" [llength $touchup_diodes]]
lappend new_insts {*}$touchup_diodes
foreach diode $touchup_diodes {
    lappend touched [[[$diode findITerm A] getNet] getName]
}

# Only the new cells move in legalization.
set locked {}
foreach inst [$block getInsts] {
    if {$inst in $new_insts || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

# ----------------------------------------------------------------------------
# Route, fill, views
# ----------------------------------------------------------------------------
set_thread_count $route_threads
detailed_route -output_drc $report_dir/touchup_drc.rpt -droute_end_iter 64 -verbose 1
set antenna_round 0
while {[check_antennas -report_file $report_dir/touchup_antennas.rpt] && $antenna_round < 4} {
    incr antenna_round
    repair_antennas $antenna_cell -iterations 5 -ratio_margin 20
    detailed_route -output_drc $report_dir/touchup_drc.rpt -droute_end_iter 64 -verbose 1
}
set_thread_count $threads
filler_placement $fill_cells
global_connect
check_placement -verbose

set markers 0
if {[file exists $report_dir/touchup_drc.rpt]} {
    set channel [open $report_dir/touchup_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
set antenna_nets [check_antennas -report_file $report_dir/touchup_antennas.rpt]

write_db $build_dir/9_touchup.odb
write_def $build_dir/9_touchup.def
write_verilog $build_dir/9_touchup.v
set lefs [concat [list $tech_lef $cell_lef] $macro_lef]
set gds_files [concat [list $cell_gds] $macro_gds]
exec klayout -zz -rd design=$design -rd def_file=$build_dir/9_touchup.def \
    -rd lef_files=[join $lefs ,] -rd gds_files=[join $gds_files ,] \
    -rd map_file=$platform_dir/sg13g2.map -rd out_file=$build_dir/touchup.gds \
    -r flow/stream.py >@stdout 2>@stderr

extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/9_touchup.spef
foreach corner $corners scale {1.12 0.88} {
    set channel [open $build_dir/9_touchup.spef]
    set text [read $channel]
    close $channel
    set channel [open $build_dir/9_touchup_$corner.spef w]
    puts -nonewline $channel [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
    close $channel
    read_spef -corner $corner $build_dir/9_touchup_$corner.spef
}
puts $summary [format "%-16s setup WNS %7.3f  TNS %8.3f  hold WNS %7.3f ns  markers %d  antenna nets %d" \
    "touched up" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] $markers $antenna_nets]
close $summary
report_checks -path_delay min -scenes fast -group_path_count 10 \
    -format full_clock_expanded > $report_dir/touchup_hold_paths.txt

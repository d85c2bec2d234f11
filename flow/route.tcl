# ============================================================================
# route.tcl : antennas, detailed route, fill, extraction
# ============================================================================

source flow/kit.tcl
source flow/$::env(LEVEL).tcl
set build_dir  $::env(BUILD_DIR)
set report_dir $build_dir/reports

read_db $build_dir/6_groute.odb
set_antenna_check_margin
read_timing_views
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_session_defaults

set summary [open $report_dir/route_timing.txt a]
proc record {label} {
    global summary
    puts $summary [format "%-34s setup WNS %7.3f  TNS %9.3f  hold WNS %7.3f ns" $label \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] \
        [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    flush $summary
}

# ----------------------------------------------------------------------------
# Detailed route and antenna rounds
# ----------------------------------------------------------------------------
# The router runs on its own thread count, so its result repeats on any
# machine. Each antenna round adds diodes where the routed nets need them
# and routes again; fill follows once no round is needed.
set_thread_count $route_threads
detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter 64 -verbose 1

set antenna_round 0
while {[check_antennas -report_file $report_dir/route_antennas.rpt] && $antenna_round < 4} {
    incr antenna_round
    puts "Antenna round $antenna_round"
    repair_antennas $antenna_cell -iterations 5 -ratio_margin 20
    detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
}
set_thread_count $threads

filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Route reports
# ----------------------------------------------------------------------------
set markers 0
if {[file exists $report_dir/route_drc.rpt]} {
    set channel [open $report_dir/route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
set antenna_nets [check_antennas -report_file $report_dir/route_antennas.rpt]
set routing [open $report_dir/route_summary.txt w]
puts $routing [format "%-28s %10d" "router markers" $markers]
puts $routing [format "%-28s %10d" "antenna nets" $antenna_nets]
puts $routing [format "%-28s %10d" "antenna rounds" $antenna_round]
close $routing

# The database goes out before extraction, which drops the router's patches.
write_db $build_dir/6_route.odb

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# The rules are nominal. The slow and fast corners take the capacitance
# 12% higher and lower, the spread of the kit's other rule sets.
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/6_route.spef
foreach corner $corners scale {1.12 0.88} {
    set channel [open $build_dir/6_route.spef]
    set text [read $channel]
    close $channel
    set channel [open $build_dir/6_route_$corner.spef w]
    puts -nonewline $channel [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
    close $channel
    read_spef -corner $corner $build_dir/6_route_$corner.spef
}
record "extracted"
close $summary

report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} > $report_dir/route_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 10 \
    -format full_clock_expanded > $report_dir/route_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/route_electrical.txt

save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $report_dir/route.png

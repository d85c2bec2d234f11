# ============================================================================
# finish.tcl : final database, netlist, DEF and GDS
# ============================================================================

source flow/kit.tcl
source flow/$::env(LEVEL).tcl
set build_dir  $::env(BUILD_DIR)
set report_dir $build_dir/reports

read_db $build_dir/6_route.odb
set_antenna_check_margin
read_timing_views
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_session_defaults

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
set antenna_nets [check_antennas -report_file $report_dir/final_antennas.rpt]
sta::redirect_file_begin $report_dir/final_area.txt
report_design_area
sta::redirect_file_end

# Timing on the extracted parasitics of each corner
foreach corner $corners {
    read_spef -corner $corner $build_dir/6_route_$corner.spef
}
set summary [open $report_dir/final_timing.txt w]
puts $summary [format "%-28s %10.3f ns" "setup WNS, slow" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "%-28s %10.3f ns" "setup TNS, slow" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "%-28s %10.3f ns" "hold WNS, fast" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $summary [format "%-28s %10.3f ns" "hold TNS, fast" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
puts $summary [format "%-28s %10d" "antenna nets" $antenna_nets]
close $summary

foreach script $report_scripts {
    source $script
}

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------
write_db $build_dir/7_final.odb
write_def $build_dir/7_final.def
write_verilog $build_dir/7_final.v
write_verilog -include_pwr_gnd $build_dir/7_final_powered.v

save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $report_dir/final.png

# The stream-out runs in KLayout with every LEF named explicitly, because
# LEF paths in the technology file would count from the DEF's folder.
set lefs [concat [list $tech_lef $cell_lef] $macro_lef]
set gds_files [concat [list $cell_gds] $macro_gds]
exec klayout -zz -rd design=$design -rd def_file=$build_dir/7_final.def \
    -rd lef_files=[join $lefs ,] -rd gds_files=[join $gds_files ,] \
    -rd map_file=$platform_dir/sg13g2.map -rd out_file=$build_dir/final.gds \
    -r flow/stream.py >@stdout 2>@stderr

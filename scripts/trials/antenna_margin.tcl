# ============================================================================
# antenna_margin.tcl : the antenna margin's rounds on a routed top database
# ============================================================================
# A trial, outside the build and CI, run by hand at commit b20724c on the
# touch-up database of a release build's top (run record 39: run 38's,
# where the strict antenna probe had found one gate at 200.6 against 200).
# It loads the database, judges the routed nets against the kit's ratios
# less antenna_check_margin, runs the touch-up's antenna rounds, places
# fill and writes TRIAL_OUT.def and TRIAL_OUT.gds for the antenna probe:
#
#   LEVEL=canary_tsa TRIAL_DB=.../canary_tsa/9_touchup.odb TRIAL_OUT=trial \
#     openroad -no_init -threads 4 -exit scripts/trials/antenna_margin.tcl
#   scripts/antenna_probe.sh trial.gds canary_tsa trial_antenna
#
# It reads the partition's views from build/tsa_ingress/views as the top's
# stages do, so build/ must hold the same build's partition.

source flow/kit.tcl
source flow/$::env(LEVEL).tcl
read_db $::env(TRIAL_DB)
set_antenna_check_margin
remove_fillers
set inserted [llength [[ord::get_db_block] getInsts]]
set_thread_count 4
set antenna_round 0
while {[check_antennas -report_file $::env(TRIAL_OUT)_antennas.rpt] && $antenna_round < 4} {
    incr antenna_round
    repair_antennas $antenna_cell -iterations 5 -ratio_margin 20
    detailed_route -output_drc $::env(TRIAL_OUT)_drc.rpt -droute_end_iter 64 -verbose 1
}
set inserted [expr {[llength [[ord::get_db_block] getInsts]] - $inserted}]
puts "antenna_margin: $antenna_round round(s), $inserted diode(s), [check_antennas] antenna net(s) left"
filler_placement $fill_cells
global_connect
check_placement -verbose
write_def $::env(TRIAL_OUT).def
set lefs [concat [list $tech_lef $cell_lef] $macro_lef]
set gds_files [concat [list $cell_gds] $macro_gds]
exec klayout -zz -rd design=$::env(LEVEL) -rd def_file=$::env(TRIAL_OUT).def \
    -rd lef_files=[join $lefs ,] -rd gds_files=[join $gds_files ,] \
    -rd map_file=$platform_dir/sg13g2.map -rd out_file=$::env(TRIAL_OUT).gds \
    -r flow/stream.py >@stdout 2>@stderr

# ============================================================================
# views.tcl : abstract, timing views and netlist of a level
# ============================================================================

source flow/kit.tcl
source flow/$::env(LEVEL).tcl
set build_dir $::env(BUILD_DIR)
set view_dir  $build_dir/views
file mkdir $view_dir

set source_db $build_dir/$::env(ABSTRACT_SOURCE)
read_db $source_db
set_thread_count $threads

# ----------------------------------------------------------------------------
# Timing view of one corner
# ----------------------------------------------------------------------------
# Each corner is written in a session of its own, because with several
# corners loaded every view gets the slow clock-to-output.
if {[info exists ::env(VIEW_CORNER)]} {
    set corner $::env(VIEW_CORNER)
    read_liberty $cell_lib($corner)
    foreach lib $macro_lib($corner) {
        read_liberty $lib
    }
    source $platform_dir/setRC.tcl

    # A routed source comes with its extraction: the route stage's for the
    # final database, the ECO's own for the ECO database.
    set stem [expr {[string match 8_* $::env(ABSTRACT_SOURCE)] ? "8_eco" : "6_route"}]
    set spef $build_dir/${stem}_$corner.spef
    if {$corner eq "typ"} {
        set spef $build_dir/$stem.spef
    }
    if {[file exists $spef] && [string match {[78]_*} $::env(ABSTRACT_SOURCE)]} {
        read_spef $spef
    } else {
        estimate_parasitics -placement
    }

    # The SDC leaves the clock port undriven for views, since the model
    # would otherwise carry that driver in every arc. Budgets count from the
    # tree once there is one.
    set ::env(WRITING_VIEWS) 1
    if {![string match {[1-4]_*} $::env(ABSTRACT_SOURCE)]} {
        set ::clock_tree_built 1
    }
    read_sdc $::env(SDC_FILE)
    if {[info exists ::clock_tree_built]} {
        set_propagated_clock [all_clocks]
    }
    write_timing_model -library_name ${design}_$corner -cell_name $design \
        $view_dir/${design}_$corner.lib
    if {$corner eq "slow"} {
        write_sdc $view_dir/$design.sdc
    }
    exit
}

# ----------------------------------------------------------------------------
# Timing views, netlist and abstract
# ----------------------------------------------------------------------------
foreach corner {slow fast typ} {
    exec env VIEW_CORNER=$corner openroad -no_init -no_splash -exit flow/views.tcl \
        > $build_dir/logs/views_$corner.log 2>@1
}
write_verilog $view_dir/$design.v
write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
# The layout that goes with the abstract: the ECO's GDS for the ECO database
set gds [expr {[string match 8_* $::env(ABSTRACT_SOURCE)] ? "eco.gds" : "final.gds"}]
if {[file exists $build_dir/$gds] && [string match {[78]_*} $::env(ABSTRACT_SOURCE)]} {
    file copy -force $build_dir/$gds $view_dir/$design.gds
}

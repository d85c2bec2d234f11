# ============================================================================
# views.tcl : abstract, timing views and netlist of a level
# ============================================================================

source flow/kit.tcl
source flow/$::env(LEVEL).tcl
set build_dir       $::env(BUILD_DIR)
set abstract_source $::env(ABSTRACT_SOURCE)

# The hand-off set goes to a folder of its own, so the views that the level
# above reads stay as they are.
set handoff  [info exists ::env(HANDOFF)]
set log_stem [expr {$handoff ? "handoff" : "views"}]
set view_dir $build_dir/$log_stem

# Layout and extraction written with each routed database
switch -glob -- $abstract_source {
    9_*     { set stem 9_touchup; set gds touchup.gds }
    8_*     { set stem 8_eco;     set gds eco.gds }
    7_*     { set stem 6_route;   set gds final.gds }
    default { set stem "";        set gds "" }
}

proc extraction {corner} {
    global build_dir stem
    if {$corner eq "typ"} {
        return $build_dir/$stem.spef
    }
    return $build_dir/${stem}_$corner.spef
}

# A hand-off is never written from estimates.
if {$handoff} {
    if {$stem eq ""} {
        error "hand-off needs a routed source database, not $abstract_source"
    }
    foreach file [list $build_dir/$gds [extraction slow] [extraction typ] [extraction fast]] {
        if {![file exists $file]} {
            error "hand-off of $abstract_source needs $file"
        }
    }
}

file mkdir $view_dir
read_db $build_dir/$abstract_source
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

    if {$stem ne "" && [file exists [extraction $corner]]} {
        read_spef [extraction $corner]
    } else {
        estimate_parasitics -placement
    }

    # The SDC leaves the clock port undriven for views, since the model
    # would otherwise carry that driver in every arc. Budgets count from the
    # tree once there is one.
    set ::env(WRITING_VIEWS) 1
    if {![string match {[1-4]_*} $abstract_source]} {
        set ::clock_tree_built 1
    }
    # A hand-off names the model of every mode but the first by its mode.
    set sdc_file  $::env(SDC_FILE)
    set view_name ${design}_$corner
    if {[info exists ::env(VIEW_MODE)]} {
        set sdc_file  $::env(VIEW_SDC)
        set view_name ${design}_$::env(VIEW_MODE)_$corner
    }
    read_sdc $sdc_file
    if {[info exists ::clock_tree_built]} {
        set_propagated_clock [all_clocks]
    }
    write_timing_model -library_name $view_name -cell_name $design \
        $view_dir/$view_name.lib

    # Register insertion behind the clock pin, which the level above
    # balances with its own registers' mean
    if {[info exists ::clock_tree_built] && $view_name eq "${design}_$corner"} {
        lassign [::clock_arrival::measure $clock_port] name pins means
        if {[dict size $means] != 1} {
            error "clock insertion of $corner: [dict size $means] corners loaded"
        }
        set latencies [lsort -real [lmap {pin corners} $pins {lindex $corners 1}]]
        set channel [open $view_dir/${design}_${corner}_clock.txt w]
        puts $channel [format "%-6s %-5s registers %5d  min %6.3f  mean %6.3f  max %6.3f ns" $name $corner \
            [llength $latencies] [expr {[lindex $latencies 0] * 1e9}] [expr {[lindex $means 1] * 1e9}] \
            [expr {[lindex $latencies end] * 1e9}]]
        close $channel
    }
    if {$corner eq "slow" && !$handoff} {
        write_sdc $view_dir/$design.sdc
    }
    exit
}

# ----------------------------------------------------------------------------
# Constraints of one mode
# ----------------------------------------------------------------------------
# The mode's SDC is read on the routed database with its extraction at the
# slow and fast corners and written out again. The register nearest the mean
# clock arrival at both corners, which every port budget refers to, is then
# named outright, and the file needs none of the project's Tcl. Sign-off
# picks that register at each corner on its own, so the two may differ.
if {[info exists ::env(VIEW_MODE)]} {
    read_timing_views
    foreach corner $corners {
        read_spef -corner $corner [extraction $corner]
    }
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $view_dir/$design.$::env(VIEW_MODE).sdc
    exit
}

# ----------------------------------------------------------------------------
# Antenna figures of the abstract
# ----------------------------------------------------------------------------
# write_abstract_lef leaves out antenna figures, and without them the level
# above sees neither the gates behind a pin nor the diffusion on its net.
# Each signal pin gets the sums of the gate and diffusion areas that the
# cells' LEF gives the cell pins on its net.
foreach lef [concat [list $cell_lef] $macro_lef] {
    set channel [open $lef]
    foreach line [split [read $channel] \n] {
        if {[regexp {^MACRO\s+(\S+)} $line -> master]} continue
        if {[regexp {^\s+PIN\s+(\S+)} $line -> mterm]} continue
        if {[regexp {^\s+ANTENNA(GATE|DIFF)AREA\s+([0-9.eE+-]+)} $line -> kind area]
            && ![info exists antenna($master/$mterm,$kind)]} {
            set antenna($master/$mterm,$kind) $area
        }
    }
    close $channel
}

set block [ord::get_db_block]
file mkdir $build_dir/reports
set pin_antennas [open $build_dir/reports/pin_antennas.txt w]
puts $pin_antennas [format "%-16s %-6s %12s %12s %6s" pin direction gate_um2 diff_um2 diodes]
set pin_lines {}
set bare_pins {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL"} continue
    set gate   0.0
    set diff   0.0
    set diodes 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        set key    [$master getName]/[[$iterm getMTerm] getName]
        if {[info exists antenna($key,GATE)]} {
            set gate [expr {$gate + $antenna($key,GATE)}]
        }
        if {[info exists antenna($key,DIFF)]} {
            set diff [expr {$diff + $antenna($key,DIFF)}]
        }
        if {[$master getName] eq $antenna_cell} {
            incr diodes
        }
    }
    set lines {}
    if {$diff > 0} {
        lappend lines [format "    ANTENNADIFFAREA %.4f ;" $diff]
    }
    if {$gate > 0} {
        lappend lines "    ANTENNAMODEL OXIDE1 ;" [format "      ANTENNAGATEAREA %.4f ;" $gate]
    }
    dict set pin_lines [$bterm getName] $lines
    puts $pin_antennas [format "%-16s %-6s %12.4f %12.4f %6d" [$bterm getName] [$bterm getIoType] $gate $diff $diodes]
    if {[$bterm getIoType] eq "INPUT" && $gate > 0 && !$diodes} {
        lappend bare_pins [$bterm getName]
    }
}
close $pin_antennas

# A routed level with port diodes has one on each input net, or an ECO's
# buffer took it off the pin.
if {$stem ne "" && [info exists port_diode_distance] && [llength $bare_pins]} {
    error "input pins without a diode on their net: [join $bare_pins {, }]"
}

# ----------------------------------------------------------------------------
# Timing views, netlist and abstract
# ----------------------------------------------------------------------------
# A name that matches nothing is only a warning to the timer, and it would
# drop its constraint from a hand-off view without a trace, so a hand-off
# stops on any warning of the timer.
proc run_session {log args} {
    global handoff
    if {[catch {exec env {*}$args openroad -no_init -no_splash -exit flow/views.tcl > $log 2>@1}]} {
        error "session [join $args] failed, see $log"
    }
    set channel [open $log]
    set warnings [regexp -all -inline -line {^\[WARNING STA-.*$} [read $channel]]
    close $channel
    if {$handoff && [llength $warnings]} {
        error "session [join $args]: [join $warnings {; }]"
    }
}

foreach corner {slow fast typ} {
    run_session $build_dir/logs/${log_stem}_$corner.log VIEW_CORNER=$corner
}
write_verilog $view_dir/$design.v
write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef

# Antenna figures after each signal pin's USE line
set channel [open $view_dir/$design.lef]
set abstract [split [read -nonewline $channel] \n]
close $channel
set channel [open $view_dir/$design.lef w]
foreach line $abstract {
    puts $channel $line
    if {[regexp {^\s+PIN\s+(\S+)} $line -> pin_name]} continue
    if {[regexp {^\s+USE\s+SIGNAL} $line] && [dict exists $pin_lines $pin_name]} {
        foreach antenna_line [dict get $pin_lines $pin_name] {
            puts $channel $antenna_line
        }
    }
}
close $channel
if {$gds ne "" && [file exists $build_dir/$gds]} {
    file copy -force $build_dir/$gds $view_dir/$design.gds
}

# ----------------------------------------------------------------------------
# Hand-off extraction and constraints
# ----------------------------------------------------------------------------
if {$handoff} {
    foreach corner {slow typ fast} {
        file copy -force [extraction $corner] $view_dir/${design}_$corner.spef
    }
    foreach sdc $::env(HANDOFF_SDC) {
        set mode [lindex [split [file tail $sdc] .] end-1]
        if {$sdc ne $::env(SDC_FILE)} {
            foreach corner {slow fast typ} {
                run_session $build_dir/logs/handoff_${mode}_$corner.log \
                    VIEW_CORNER=$corner VIEW_MODE=$mode VIEW_SDC=$sdc
            }
        }
        run_session $build_dir/logs/handoff_$mode.log VIEW_MODE=$mode VIEW_SDC=$sdc
    }
}

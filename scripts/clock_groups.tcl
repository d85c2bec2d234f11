# ============================================================================
# clock_groups.tcl : clock arrival of the top's register groups
# ============================================================================

set root [file dirname [file dirname [file normalize [info script]]]]
cd $root

proc stop {message} {
    puts "clock_groups: ERROR $message"
    exit 2
}

# ============================================================================
# Inputs
# ============================================================================

array set view_corner {
    slow_1p08V_125C slow
    typ_1p20V_25C   typ
    fast_1p32V_m40C fast
}
set corner $::env(CLOCK_CORNER)
if {![info exists view_corner($corner)]} {
    stop "CLOCK_CORNER must be one of [lsort [array names view_corner]]"
}
set top_out  $::env(CLOCK_TOP_OUT)
set netlist  $top_out/layout/final.v
set spef     $top_out/parasitics/$corner.spef
set cell_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib
set view_lib build/tsa_ingress/views/tsa_ingress_$view_corner($corner).lib
set view_clock build/tsa_ingress/views/tsa_ingress_$view_corner($corner)_clock.txt
foreach input [list $netlist $spef $cell_lib $view_lib $view_clock] {
    if {![file readable $input]} {
        stop "$input is missing"
    }
}

define_corners $corner
read_liberty $cell_lib
read_liberty $view_lib
read_verilog $netlist
link_design canary_tsa
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/canary_tsa.func.sdc
set_propagated_clock [all_clocks]

# ============================================================================
# Partition views
# ============================================================================
# The view carries the partition's own tree as the clock pin's early and
# late clock tree paths.
set channel [open $view_lib]
set text [read $channel]
close $channel
foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.e+-]+)"\)} $kind]
    if {![regexp $pattern $text -> view_tree($kind)]} {
        stop "$view_lib has no ${kind}_clock_tree_path"
    }
}

# The mean register insertion, measured when the view was written
set channel [open $view_clock]
set text [read $channel]
close $channel
if {![regexp {registers\s+\d+\s+min\s+\S+\s+mean\s+(\S+)} $text -> view_mean]} {
    stop "$view_clock gives no mean insertion"
}

# ============================================================================
# Groups
# ============================================================================
set stations {
    snap_stage1 {low_1 high_1}
    snap_stage2 {low_2 high_2}
    snap_out    {low_3 high_3}
}

# Outside OpenROAD the partitions' clock pins count as registers, so they
# are left out here and the mean is taken again.
lassign [::clock_arrival::measure clk] name pins means
set groups {}
set sum 0.0
set count 0
dict for {pin values} $pins {
    if {[[[$pin instance] cell] name] eq "tsa_ingress"} continue
    set sum [expr {$sum + [dict get $values $corner]}]
    incr count
    set inst [string map {\\ {}} [sta::get_full_name [$pin instance]]]
    set group strip
    if {[regexp {^u_snapshot\.(snap_stage1|snap_stage2|snap_out)\[(\d+)\]_reg$} $inst -> register bit]} {
        set group station_[lindex [dict get $stations $register] [expr {$bit >= 64}]]
    }
    dict lappend groups $group [expr {[dict get $values $corner] * 1e9}]
}
if {!$count} {
    stop "the clock clk reaches no register"
}
set mean [expr {$sum / $count}]

set table [open $::env(CLOCK_REPORT) w]
puts $table [format "%-18s %-16s %9s %8s %8s %8s %10s" group corner registers min mean max "mean-all"]
foreach group [lsort [dict keys $groups]] {
    set times [lsort -real [dict get $groups $group]]
    set sum 0.0
    foreach time $times {
        set sum [expr {$sum + $time}]
    }
    set average [expr {$sum / [llength $times]}]
    puts $table [format "%-18s %-16s %9d %8.3f %8.3f %8.3f %+10.3f" $group $corner [llength $times] \
        [lindex $times 0] $average [lindex $times end] [expr {$average - $mean * 1e9}]]
}
set all_times [lsort -real [concat {*}[dict values $groups]]]
puts $table [format "%-18s %-16s %9d %8.3f %8.3f %8.3f %10s" all $corner $count [lindex $all_times 0] \
    [expr {$mean * 1e9}] [lindex $all_times end] [format "spread %.3f" [expr {[lindex $all_times end] - [lindex $all_times 0]}]]]

# Each partition: its clock pin's arrival plus the view's tree, whose
# earliest and latest paths are an SRAM clock pin and the latest register,
# and the mean register insertion that the views stage measured.
puts $table ""
puts $table [format "%-18s %-16s %8s %8s %8s %8s %8s %10s" partition corner pin slew early mean late "mean-all"]
foreach partition {u_ingress0 u_ingress1 u_ingress2 u_ingress3} {
    set vertex [lindex [[sta::get_pin_error pin $partition/clk] vertices] 0]
    set arrival [::clock_arrival::at_vertex $vertex rise]
    if {![dict exists $arrival clk $corner]} {
        stop "no clock arrival at $partition/clk"
    }
    set pin_time [expr {[dict get $arrival clk $corner] * 1e9}]
    set slew [get_property [get_pins $partition/clk] slew_max]
    set register_mean [expr {$pin_time + $view_mean}]
    puts $table [format "%-18s %-16s %8.3f %8.3f %8.3f %8.3f %8.3f %+10.3f" $partition $corner $pin_time $slew \
        [expr {$pin_time + $view_tree(min)}] $register_mean [expr {$pin_time + $view_tree(max)}] \
        [expr {$register_mean - $mean * 1e9}]]
}
close $table
puts "clock_groups: $corner done"

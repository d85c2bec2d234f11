# ============================================================================
# touchup.tcl : one cell at each hold, slew or budget miss
# ============================================================================
# Reads the ECO's database and extraction. Where the extraction shows a few
# hold or slew misses (at most eco_touchup_limit), each missing pin gets one
# cell on its own branch of the net, a delay cell for hold and a buffer
# beside the pin for slew, so that only that branch and the new cell are
# routed again. A wide repair reroutes many nets and moves the hold of their
# neighbours (runs 13 and 14), and the ECO's reroute of its neighbours put
# an SRAM address pin over its slew limit (run 24). A level with hardened
# blocks can also name block pins whose hold budget it keeps
# (eco_budget_ports). The result is 9_touchup.odb with touchup.gds and its
# extraction; without a miss they are the ECO's own.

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
set_antenna_check_margin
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

# Clock pins over the clock slew limit. Sign-off judges clock slew at typical
# (150 ps), which runs about 0.6 of the slew at slow on these trees, so the
# leaf that drives a pin over eco_clock_slew at slow steps up one size.
set eco_clock_slew 0.23
set clock_step {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
set clock_slew_leaves {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_*df* $master] && ![string match *lgcp* $master]} continue
    set pin [sta::find_pin [$inst getName]/CLK]
    if {$pin eq "NULL" || [get_property $pin slew_max] <= $eco_clock_slew} continue
    set leaf [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
    if {![dict exists $clock_step [[$leaf getMaster] getName]]} {
        puts $summary [format "%-16s clock pin %s over %.2f ns, its driver %s has no larger size" "touch-up" \
            [$inst getName] $eco_clock_slew [$leaf getName]]
        continue
    }
    dict set clock_slew_leaves [$leaf getName] 1
}
puts $summary [format "%-16s %d clock leaves over the clock slew limit" "touch-up" [dict size $clock_slew_leaves]]

# Drivers within eco_cap_margin of their Liberty capacitance limit at slow
# on the ECO's extraction step up one size, since the touch-up's reroute
# moves neighbouring wires and sign-off's extraction reads a little more (run
# 30's first build: place7066, an sg13g2_buf_1 on u_ingress1/rst_n, at 290 fF
# on the ECO's extraction and 302.8 fF against 300 at sign-off after the
# touch-up). The check reads the slow extraction once more with its
# capacitances scaled up by the margin, and then the extraction as it is.
set eco_cap_margin 0.05
set drive_step {
    sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8
    sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_2 sg13g2_inv_4
    sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_8 sg13g2_inv_16
}
proc violating_pins {check} {
    sta::redirect_string_begin
    report_check_types $check -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(\S+)\s.*\(VIOLATED\)} $line -> pin_name]} {
            lappend pins $pin_name
        }
    }
    return [lsort -unique $pins]
}
set cap_misses [violating_pins -max_capacitance]
set cap_slacks [list [sta::worst_slack_cmd max] [sta::worst_slack_cmd min]]
set channel [open $build_dir/8_eco_slow.spef]
set text [read $channel]
close $channel
if {![regexp {\*C_UNIT ([0-9.]+) PF} $text -> cap_unit]} {
    error "no C_UNIT in $build_dir/8_eco_slow.spef"
}
set margin_spef $build_dir/touchup_cap_margin_slow.spef
set channel [open $margin_spef w]
puts -nonewline $channel [string map [list "*C_UNIT $cap_unit PF" \
    "*C_UNIT [expr {$cap_unit * (1.0 + $eco_cap_margin)}] PF"] $text]
close $channel
unset text
read_spef -corner slow $margin_spef
set near_pins [violating_pins -max_capacitance]
set near_slew_pins [violating_pins -max_slew]
read_spef -corner slow $build_dir/8_eco_slow.spef
file delete $margin_spef
if {[violating_pins -max_capacitance] ne $cap_misses
    || [list [sta::worst_slack_cmd max] [sta::worst_slack_cmd min]] ne $cap_slacks} {
    error "the slow extraction did not read back as before"
}
set cap_drivers {}
foreach pin_name $near_pins {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL"} {
        error "capacitance check names an unknown pin $pin_name"
    }
    set inst   [[sta::sta_to_db_pin $pin] getInst]
    set master [[$inst getMaster] getName]
    if {![dict exists $drive_step $master]} {
        puts $summary [format "%-16s %s within %.0f%% of its capacitance limit, %s is not stepped" \
            "touch-up" $pin_name [expr {$eco_cap_margin * 100}] $master]
        continue
    }
    dict set cap_drivers [$inst getName] 1
}
puts $summary [format "%-16s %d drivers within %.0f%% of their capacitance limit" "touch-up" \
    [dict size $cap_drivers] [expr {$eco_cap_margin * 100}]]
if {[dict size $cap_drivers] > $eco_touchup_limit} {
    puts $summary "touch-up         more drivers near their capacitance limit than $eco_touchup_limit, left to the next ECO"
    set cap_drivers {}
}

# Signal nets with a pin within eco_cap_margin of its Liberty slew limit at
# slow on the same scaled extraction: a driver with a larger size steps up
# one, and any other takes a buffer beside its output that drives the net's
# loads, since a weak driver's slew on a long wire is the wire's and a
# buffer beside the load would see the same edge.
set slew_buffer_nets {}
set slew_nets {}
foreach pin_name $near_slew_pins {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL"} {
        error "slew check names an unknown pin $pin_name"
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        puts $summary [format "%-16s %s within %.0f%% of its slew limit, not a cell pin, left" \
            "touch-up" $pin_name [expr {$eco_cap_margin * 100}]]
        continue
    }
    set net [$iterm getNet]
    if {[$net getSigType] eq "CLOCK" || [dict exists $slew_nets [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        puts $summary [format "%-16s %s within %.0f%% of its slew limit, its net has no cell driver, left" \
            "touch-up" $pin_name [expr {$eco_cap_margin * 100}]]
        continue
    }
    dict set slew_nets [$net getName] 1
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $drive_step $master]} {
        dict set cap_drivers [$inst getName] 1
        puts $summary [format "%-16s %s within %.0f%% of its slew limit, %s steps up" \
            "touch-up" $pin_name [expr {$eco_cap_margin * 100}] [$inst getName]]
    } else {
        lappend slew_buffer_nets [$net getName]
        puts $summary [format "%-16s %s within %.0f%% of its slew limit, %s (%s) takes a buffer" \
            "touch-up" $pin_name [expr {$eco_cap_margin * 100}] [$inst getName] $master]
    }
}
puts $summary [format "%-16s %d nets within %.0f%% of a slew limit" "touch-up" \
    [dict size $slew_nets] [expr {$eco_cap_margin * 100}]]
if {[dict size $slew_nets] > $eco_touchup_limit} {
    puts $summary "touch-up         more nets near their slew limit than $eco_touchup_limit, left to the next ECO"
    set slew_buffer_nets {}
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

# ----------------------------------------------------------------------------
# Partition budgets
# ----------------------------------------------------------------------------
# eco_budget_ports names the block pins whose budget this level keeps, each
# group with its direction and the block's maximum and minimum (ns). A pin
# whose hold figure at fast lies below the minimum plus
# eco_budget_hold_margin takes the first cell of eco_budget_cells that
# brings it there, as long as its setup figure at slow stays within the
# maximum less eco_budget_setup_margin. Other pins are reported, not forced.
if {![info exists eco_budget_ports]} {
    set eco_budget_ports {}
}

# Delay that the level uses outside a block pin at one scene, the worse of
# rise and fall, counted as flat timing counts it (specification, section
# 14); through one load of the pin where one is given
proc budget_used {pin direction side scene {load ""}} {
    global budget_mean budget_shift budget_period eco_budget_uncertainty
    set mean [dict get $budget_mean [lindex [split $pin /] 0] $scene]
    set uncertainty [dict get $eco_budget_uncertainty [expr {$side eq "max" ? "setup" : "hold"}]]
    set worst ""
    foreach edge {rise fall} {
        set through [list -${edge}_[expr {$direction eq "in" ? "to" : "through"}] [get_pins $pin]]
        if {$load ne ""} {
            lappend through -through [get_pins $load]
        }
        foreach path_end [find_timing_paths {*}$through -path_delay $side -scenes $scene] {
            set arrival ""
            foreach point [get_property $path_end points] {
                if {[get_full_name [get_property $point pin]] eq $pin} {
                    set arrival [get_property $point arrival]
                }
            }
            if {$arrival eq ""} continue
            set slack [get_property $path_end slack]
            if {[[get_property $path_end startpoint] is_top_level_port]} {
                set arrival [expr {$arrival + [dict get $budget_shift $scene]}]
            }
            if {$direction eq "in"} {
                set used [expr {$arrival - $mean}]
            } elseif {$side eq "max"} {
                set used [expr {$budget_period + $mean - $uncertainty - ($arrival + $slack)}]
            } else {
                set used [expr {$mean + $uncertainty - ($arrival - $slack)}]
            }
            if {$worst eq "" || ($side eq "max" ? $used > $worst : $used < $worst)} {
                set worst $used
            }
        }
    }
    return $worst
}

# Delay of a new cell on the paths through it at one scene, the larger of
# rise and fall for setup and the smaller for hold
proc cell_delay {name side scene} {
    set worst ""
    foreach edge {rise fall} {
        foreach path_end [find_timing_paths -${edge}_through [get_pins $name/X] -path_delay $side -scenes $scene] {
            set times {}
            foreach point [get_property $path_end points] {
                dict set times [get_full_name [get_property $point pin]] [get_property $point arrival]
            }
            if {![dict exists $times $name/A] || ![dict exists $times $name/X]} continue
            set delay [expr {[dict get $times $name/X] - [dict get $times $name/A]}]
            if {$worst eq "" || ($side eq "max" ? $delay > $worst : $delay < $worst)} {
                set worst $delay
            }
        }
    }
    return $worst
}

# Takes a trial cell out and joins its loads to its input net again.
# remove_buffers keeps a buffer that drives a block pin (RSZ-0097).
proc remove_trial {name} {
    set inst [[ord::get_db_block] findInst $name]
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm X] getNet]
    foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input_net
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
}

proc figure {value} {
    return [expr {$value eq "" ? "none" : [format %.3f $value]}]
}

# Setup figure at slow and hold figure at fast of every budget pin, with the
# index of its group in eco_budget_ports
proc budget_figures {} {
    global budget_copies eco_budget_ports
    set figures {}
    foreach copy $budget_copies {
        set index 0
        foreach group $eco_budget_ports {
            set direction [dict get $group direction]
            set pins {}
            foreach pattern [dict get $group pins] {
                lappend pins {*}[get_pins -quiet [$copy getName]/$pattern]
            }
            foreach pin [lsort -unique $pins] {
                set pin_name [get_full_name $pin]
                dict set figures $pin_name [list $index [budget_used $pin_name $direction max slow] \
                                                [budget_used $pin_name $direction min fast]]
            }
            incr index
        }
    }
    return $figures
}

# Worst figures of each group, with the pins that gave them
proc budget_summary {label figures} {
    global summary eco_budget_ports
    set index 0
    foreach group $eco_budget_ports {
        set setup ""
        set hold ""
        dict for {pin_name entry} $figures {
            lassign $entry group_index pin_setup pin_hold
            if {$group_index != $index} continue
            if {$pin_setup ne "" && ($setup eq "" || $pin_setup > [lindex $setup 0])} {
                set setup [list $pin_setup $pin_name]
            }
            if {$pin_hold ne "" && ($hold eq "" || $pin_hold < [lindex $hold 0])} {
                set hold [list $pin_hold $pin_name]
            }
        }
        puts $summary [format "%-16s budget %-34s setup %6s at %-26s hold %6s at %s" $label \
            [join [dict get $group pins] ,] [figure [lindex $setup 0]] [lindex $setup 1] \
            [figure [lindex $hold 0]] [lindex $hold 1]]
        incr index
    }
}

set budget_loads {}
set budget_cells {}
set budget_groups {}
set budget_places {}
if {[llength $eco_budget_ports]} {
    # Every path search between the two unrelated clocks repeats this warning.
    suppress_message STA 1010
    set budget_report [open $report_dir/touchup_budgets.txt w]
    set budget_period [get_property [get_clocks $clock_port] period]

    # Mean register arrival of each block instance: the arrival at its clock
    # pin, midway between early and late, plus the mean register insertion
    # that its views measured
    lassign [::clock_arrival::measure $clock_port] clock_name own_pins own_means
    set budget_mean {}
    foreach corner $corners {
        set register_sum($corner) [expr {[dict get $own_means $corner] * 1e9 * [dict size $own_pins]}]
        set register_count($corner) [dict size $own_pins]
    }
    set budget_copies {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        lappend budget_copies $inst
        set clock_pin ""
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                set clock_pin [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
        set arrival [::clock_arrival::at_vertex [lindex [[get_pins $clock_pin] vertices] 0] rise]
        foreach corner $corners {
            set file $partition_views/[[$inst getMaster] getName]_${corner}_clock.txt
            set channel [open $file]
            set text [read $channel]
            close $channel
            if {![regexp {registers\s+(\d+)\s+min\s+\S+\s+mean\s+(\S+)} $text -> registers insertion]} {
                error "touch-up: no mean clock insertion in $file"
            }
            set mean [expr {[dict get $arrival $clock_name $corner] * 1e9 + $insertion}]
            dict set budget_mean [$inst getName] $corner $mean
            set register_sum($corner) [expr {$register_sum($corner) + $mean * $registers}]
            incr register_count($corner) $registers
            puts $budget_report [format "# %-12s %-5s clock pin %7.3f  insertion %7.3f  mean %7.3f ns" \
                [$inst getName] $corner [expr {$mean - $insertion}] $insertion $mean]
        }
    }

    # This level's port delays count from its register nearest its own mean.
    # Flat timing takes the register nearest the mean of all registers, the
    # blocks' included, so paths from a die pin move by the difference.
    set budget_shift {}
    set reference [lindex [array get ::clock_arrival::chosen $clock_name,*] 1]
    set reference_arrival [::clock_arrival::at_vertex [lindex [$reference vertices] 0] rise 1]
    foreach corner $corners {
        set all_mean [expr {$register_sum($corner) / $register_count($corner)}]
        set own_reference [expr {[dict get $reference_arrival $clock_name $corner] * 1e9}]
        dict set budget_shift $corner [expr {$all_mean - $own_reference}]
        puts $budget_report [format "# %-5s reference %s %7.3f  mean of all registers %7.3f  shift %+7.3f ns" \
            $corner [get_full_name $reference] $own_reference $all_mean [dict get $budget_shift $corner]]
    }

    set figures [budget_figures]
    budget_summary "touch-up" $figures

    # Trial cells go in and out again before the routing session starts, so
    # a net that keeps none is left as it was routed.
    set layout "%-26s %-4s %7s %7s  %5s  %-20s %7s %7s  %s"
    puts $budget_report [format $layout pin dir setup hold loads cell setup hold result]
    set not_held {}
    set short_of_margin 0
    dict for {pin_name entry} $figures {
        lassign $entry index setup hold
        set group [lindex $eco_budget_ports $index]
        set direction [dict get $group direction]
        set target [expr {[dict get $group min] + $eco_budget_hold_margin}]
        set ceiling [expr {[dict get $group max] - $eco_budget_setup_margin}]
        if {$hold eq "" || $hold >= $target} {
            puts $budget_report [format $layout $pin_name $direction [figure $setup] [figure $hold] - - - - kept]
            continue
        }

        # Loads on this level's side whose paths fall short, and the place
        # of their cell: beside a block pin, or amid the loads
        set loads {}
        set load_setup ""
        set load_hold ""
        if {$direction eq "in"} {
            set loads [list $pin_name]
            set load_setup $setup
            set load_hold $hold
            set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
            set x [[$iterm getBBox] xCenter]
            set y [[$iterm getBBox] yCenter]
        } else {
            set x 0
            set y 0
            foreach iterm [[[sta::sta_to_db_pin [get_pins $pin_name]] getNet] getITerms] {
                if {![$iterm isInputSignal]} continue
                set load_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
                set through_hold [budget_used $pin_name out min fast $load_name]
                if {$through_hold eq "" || $through_hold >= $target} continue
                if {$load_name in $misses || $load_name in $delayed} continue
                set through_setup [budget_used $pin_name out max slow $load_name]
                if {$load_hold eq "" || $through_hold < $load_hold} {
                    set load_hold $through_hold
                }
                if {$load_setup eq "" || $through_setup > $load_setup} {
                    set load_setup $through_setup
                }
                # A list of names reaches get_pins without the netlist's escapes.
                lappend loads [string map {\\ {}} $load_name]
                lassign [[$iterm getInst] getLocation] load_x load_y
                set x [expr {$x + $load_x}]
                set y [expr {$y + $load_y}]
            }
            if {![llength $loads]} continue
            set x [expr {$x / [llength $loads]}]
            set y [expr {$y / [llength $loads]}]
        }

        set load_iterm [sta::sta_to_db_pin [get_pins [lindex $loads 0]]]
        set wire [[$load_iterm getNet] getWire]
        set chosen ""
        foreach cell $eco_budget_cells {
            set load_pins [get_pins $loads]
            insert_buffer -buffer_cell $cell -net [get_nets -of_objects [lindex $load_pins 0]] -load_pins $load_pins \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name budget_trial -net_name budget_trial_net
            set trial_name [[[[$load_iterm getNet] getFirstOutput] getInst] getName]
            set hold_after [expr {$load_hold + [cell_delay $trial_name min fast]}]
            set setup_after [expr {$load_setup + [cell_delay $trial_name max slow]}]
            remove_trial $trial_name
            if {[[$load_iterm getNet] getWire] ne $wire} {
                error "touch-up: the trial of $cell ahead of $loads changed the routing of its net"
            }
            if {$setup_after > $ceiling} {
                set result "setup over"
                break
            }
            set result "hold short"
            if {$hold_after >= $target} {
                set chosen $cell
                set result "delayed"
                break
            }
        }
        puts $budget_report [format $layout $pin_name $direction [figure $setup] [figure $hold] \
            [llength $loads] $cell [figure $setup_after] [figure $hold_after] $result]
        if {$chosen eq "" && $load_hold >= [dict get $group min]} {
            incr short_of_margin
            continue
        }
        if {$chosen eq ""} {
            lappend not_held [list $pin_name $load_setup $load_hold $cell $setup_after $hold_after]
            continue
        }

        # The cell is keyed by its first load.
        set key [lindex $loads 0]
        lappend budget_loads $key
        dict set budget_cells $key $chosen
        dict set budget_groups $key $loads
        dict set budget_places $key [list $x $y]
    }
    close $budget_report
    puts $summary [format "%-16s %d budget pins delayed, %d held without margin, %d not held" "touch-up" \
        [llength $budget_loads] $short_of_margin [llength $not_held]]
    foreach entry $not_held {
        lassign $entry pin_name load_setup load_hold cell setup_after hold_after
        puts $summary [format "%-16s not held %-26s setup %s  hold %s ns, with %s %s and %s" "touch-up" \
            $pin_name [figure $load_setup] [figure $load_hold] $cell [figure $setup_after] [figure $hold_after]]
    }
}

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
foreach pin_name $budget_loads {
    dict set cells $pin_name [dict get $budget_cells $pin_name]
    dict set counts $pin_name 1
}
set misses [concat $misses $delayed $slew_misses $budget_loads]
if {![llength $misses] && ![dict size $clock_slew_leaves] && ![dict size $cap_drivers]
    && ![llength $slew_buffer_nets]} {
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
    set load_names $pin_name
    if {[dict exists $budget_groups $pin_name]} {
        set load_names [dict get $budget_groups $pin_name]
        lassign [dict get $budget_places $pin_name] x y
    }
    # Each further cell goes ahead of the one inserted before it.
    for {set n 0} {$n < [dict get $counts $pin_name]} {incr n} {
        set pin [get_pins $load_names]
        set net [get_nets -of_objects [lindex $pin 0]]
        lappend touched [get_full_name $net]
        insert_buffer -buffer_cell $cell -net $net -load_pins $pin \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name hold_touchup_$index -net_name hold_touchup_net_$index
        set driver NULL
        foreach iterm [[[sta::sta_to_db_pin [lindex $pin 0]] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![string match hold_touchup_* [$driver getName]]} {
            error "touch-up: no delay cell drives $load_names after insert_buffer"
        }
        set load_names [$driver getName]/A
        puts $summary [format "%-16s %s behind %s" "touch-up" $cell $pin_name]
        incr index
    }
}

# Buffers beside weak drivers near their slew limit
set index 0
foreach name $slew_buffer_nets {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    lappend touched $name
    set x [[$driver getBBox] xCenter]
    set y [[$driver getBBox] yCenter]
    insert_buffer -buffer_cell $eco_slew_cell -net [get_nets -of_objects [lindex $loads 0]] -load_pins $loads \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name slew_touchup_$index -net_name slew_touchup_net_$index
    puts $summary [format "%-16s %s beside %s, driving %d loads of %s" "touch-up" $eco_slew_cell \
        [[$driver getInst] getName] [llength $loads] $name]
    incr index
}

# insert_buffer appends a number to the names that it is given.
foreach inst [$block getInsts] {
    if {[string match hold_touchup_* [$inst getName]] || [string match slew_touchup_* [$inst getName]]} {
        lappend new_insts $inst
    }
}
foreach net [$block getNets] {
    if {[string match hold_touchup_net_* [$net getName]] || [string match slew_touchup_net_* [$net getName]]} {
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

# Clock leaves step up one size in place and are legalized with the new cells
foreach name [dict keys $clock_slew_leaves] {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    $inst swapMaster [[ord::get_db] findMaster [dict get $clock_step $master]]
    lappend new_insts $inst
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
            lappend touched [[$iterm getNet] getName]
        }
    }
    puts $summary [format "%-16s %s from %s to %s" "touch-up" $name $master [dict get $clock_step $master]]
}

# Drivers near their capacitance limit step up one size in place too
foreach name [dict keys $cap_drivers] {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    $inst swapMaster [[ord::get_db] findMaster [dict get $drive_step $master]]
    lappend new_insts $inst
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
            lappend touched [[$iterm getNet] getName]
        }
    }
    puts $summary [format "%-16s %s from %s to %s" "touch-up" $name $master [dict get $drive_step $master]]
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

# Budgets on the new extraction
if {[llength $eco_budget_ports]} {
    set figures [budget_figures]
    budget_summary "touched up" $figures
    set budget_report [open $report_dir/touchup_budgets.txt a]
    puts $budget_report "# after routing and extraction"
    dict for {pin_name entry} $figures {
        lassign $entry index setup hold
        puts $budget_report [format "%-26s %7s %7s" $pin_name [figure $setup] [figure $hold]]
    }
    close $budget_report
}
close $summary
report_checks -path_delay min -scenes fast -group_path_count 10 \
    -format full_clock_expanded > $report_dir/touchup_hold_paths.txt

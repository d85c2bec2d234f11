# ============================================================================
# cts.tcl : clock tree, port budgets from the tree, timing repair
# ============================================================================

source flow/kit.tcl
source flow/$::env(LEVEL).tcl
set build_dir  $::env(BUILD_DIR)
set report_dir $build_dir/reports

read_db $build_dir/4_place.odb
read_timing_views
read_constraints
set_session_defaults

# Clock nets are routed on the upper layers, so the tree is estimated there.
foreach corner $corners {
    if {[info exists clock_wire_layers]} {
        set_wire_rc -clock -layers $clock_wire_layers -corner $corner
    } else {
        set_wire_rc -clock -layer $clock_wire_layer -corner $corner
    }
}
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Clock trunk stations
# ----------------------------------------------------------------------------
# The stations of a trunk are clocked from their own trunk, not from the
# stock tree, so their clock pins leave the tree before it is built.
if {![info exists clock_trunks]} {
    set clock_trunks {}
}
if {![info exists stations]} {
    set stations {}
}

proc station_members {station} {
    global block
    lassign [dict get $station bits] low high
    set members {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {![string match [dict get $station pattern] $name]} continue
        if {![regexp {\[(\d+)\][^\[]*$} $name -> bit] || $bit < $low || $bit > $high} continue
        lappend members $inst
    }
    return $members
}

set trunk_stations {}
set trunk_names {}
foreach trunk $clock_trunks {
    lappend trunk_names {*}[dict get $trunk stations]
}
foreach station $stations {
    if {[llength $clock_trunks] && [dict get $station name] ni $trunk_names} {
        error "station [dict get $station name] has no clock trunk"
    }
}
foreach trunk $clock_trunks {
    foreach station $stations {
        if {[dict get $station name] ni [dict get $trunk stations]} continue
        set members [station_members $station]
        foreach inst $members {
            [$inst findITerm CLK] disconnect
        }
        dict set trunk_stations [dict get $station name] $members
        puts "Station [dict get $station name]: [llength $members] clock pins left for the trunk"
    }
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_buffer $clock_leaf_buffer \
    -distance_between_buffers $clock_buffer_distance \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -macro_clustering_size $clock_cluster_size \
    -macro_clustering_max_diameter $clock_gate_diameter \
    -apply_ndr $clock_ndr -repair_clock_nets -dont_use_dummy_load

# ----------------------------------------------------------------------------
# Early clocked macros
# ----------------------------------------------------------------------------
# Each clock pin of these macros moves up past the delay buffers that the
# builder added for balance. A delay buffer left without loads goes.
set early_pins 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $early_clock_masters} continue
    foreach pin $early_clock_pins {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        while {$net ne "NULL"} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![string match delaybuf_* [[$driver getInst] getName]]} break
            set buffer [$driver getInst]
            set upstream [[$buffer findITerm A] getNet]
            $iterm disconnect
            $iterm connect $upstream
            if {[llength [$net getITerms]] == 1} {
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $net
            }
            set net $upstream
        }
        incr early_pins
    }
}
puts "Early clocked macro pins: $early_pins"

# ----------------------------------------------------------------------------
# Clock fanout
# ----------------------------------------------------------------------------
# The builder leaves some branch buffers of a long gated net with up to 16
# loads. Copies of such a buffer take its loads in groups of the cluster
# size, from west to east, and sit at the centre of their group.
set copies 0
foreach buffer [$block getInsts] {
    if {![string match clkbuf_* [$buffer getName]]} continue
    set net [[$buffer findITerm X] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $x $y $iterm]
    }
    if {[llength $loads] <= $clock_cluster_size} continue
    set loads [lsort -integer -index 0 $loads]
    set input [[$buffer findITerm A] getNet]
    for {set first $clock_cluster_size} {$first < [llength $loads]} {incr first $clock_cluster_size} {
        set group [lrange $loads $first [expr {$first + $clock_cluster_size - 1}]]
        set copy [odb::dbInst_create $block [$buffer getMaster] "clkbuf_copy_$copies"]
        set copy_net [odb::dbNet_create $block "clknet_copy_$copies"]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect $input
        [$copy findITerm X] connect $copy_net
        set sum_x 0
        set sum_y 0
        foreach load $group {
            lassign $load x y iterm
            $iterm disconnect
            $iterm connect $copy_net
            incr sum_x $x
            incr sum_y $y
        }
        $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $copy setPlacementStatus PLACED
        incr copies
    }
}
puts "Clock buffer copies: $copies"

# ----------------------------------------------------------------------------
# Clock trunks
# ----------------------------------------------------------------------------
# A trunk starts from the output of the tree's first buffer behind the clock
# port, runs along the strip to its channel and then west along the channel,
# with a buffer every trunk_step. Its root arrival then follows neither a
# partition's insertion delay nor the builder's place for the partition
# pins. Each station takes a tap from the trunk net beside it, and the tap
# net gets its own small tree. Delay buffers at the root and at the taps
# then bring every station to the mean arrival of the strip's registers at
# the slow corner.
set trunk_count 0
proc trunk_buffer {master x y input {prefix clktrunk}} {
    global block trunk_count
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] "${prefix}_buf_$trunk_count"]
    set net [odb::dbNet_create $block "${prefix}_net_$trunk_count"]
    incr trunk_count
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $net
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    return $net
}

# A chain of delay buffers ahead of a pin, placed beside its cell
proc pad_pin {iterm count prefix} {
    global trunk_pad_buffer dbu
    lassign [[$iterm getInst] getLocation] x y
    set net [$iterm getNet]
    $iterm disconnect
    for {set index 0} {$index < $count} {incr index} {
        set net [trunk_buffer $trunk_pad_buffer [expr {$x + 4 * $dbu * ($index + 1)}] $y $net $prefix]
    }
    $iterm connect $net
}

set tap_nets {}
set trunk_taps {}
if {[llength $clock_trunks]} {
    set root_buffer NULL
    set port [$block findBTerm $clock_port]
    if {$port ne "NULL"} {
        foreach iterm [[$port getNet] getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getInst] getName] eq "clkbuf_0_$clock_port"} {
                set root_buffer [$iterm getInst]
            }
        }
    }
    if {$root_buffer eq "NULL"} {
        error "trunks: no tree buffer clkbuf_0_$clock_port behind the port $clock_port"
    }
    set root_net [[$root_buffer findITerm X] getNet]
    lassign [$root_buffer getLocation] root_x root_y
}
foreach trunk $clock_trunks {
    set beside [$block findInst [dict get $trunk beside]]
    if {$beside eq "NULL"} {
        error "trunk [dict get $trunk name]: no instance [dict get $trunk beside]"
    }

    # Stations from east to west by the centre of their registers
    set taps {}
    foreach name [dict get $trunk stations] {
        set sum 0
        set members [dict get $trunk_stations $name]
        foreach inst $members {
            incr sum [lindex [$inst getLocation] 0]
        }
        lappend taps [list [expr {$sum / [llength $members]}] $name]
    }
    set taps [lsort -integer -decreasing -index 0 $taps]
    set west [lindex $taps end 0]

    # The trunk runs along the middle of the stations' rows
    set sum 0
    set count 0
    foreach name [dict get $trunk stations] {
        foreach inst [dict get $trunk_stations $name] {
            incr sum [lindex [$inst getLocation] 1]
            incr count
        }
    }
    set y [expr {$sum / $count}]

    # Trunk buffers along the strip to the channel's row, then west along
    # the channel. The corner buffer starts the channel's segments.
    set step [expr {int($trunk_step * $dbu)}]
    set net $root_net
    set direction [expr {$y > $root_y ? 1 : -1}]
    for {set along $step} {$along < abs($y - $root_y)} {incr along $step} {
        set net [trunk_buffer $trunk_buffer $root_x [expr {$root_y + $direction * $along}] $net]
    }
    set x $root_x
    set segments {}
    while {$x > $west} {
        set net [trunk_buffer $trunk_buffer $x $y $net]
        lappend segments [list $x $net]
        set x [expr {$x - $step}]
    }
    if {![llength $segments] || [[$beside getBBox] xMax] < $west} {
        error "trunk [dict get $trunk name]: its stations lie east of [dict get $trunk beside]"
    }
    dict set trunk_taps [dict get $trunk name] root [[[lindex $segments 0 1] getFirstOutput] getInst]

    # Taps from the trunk net whose buffer lies nearest east of the station
    foreach tap $taps {
        lassign $tap tap_x name
        set source [lindex $segments 0 1]
        foreach segment $segments {
            if {[lindex $segment 0] >= $tap_x} {
                set source [lindex $segment 1]
            }
        }
        set tap_net [trunk_buffer $trunk_buffer $tap_x $y $source]
        foreach inst [dict get $trunk_stations $name] {
            [$inst findITerm CLK] connect $tap_net
        }
        lappend tap_nets [$tap_net getName]
        dict set trunk_taps [dict get $trunk name] $name [[$tap_net getFirstOutput] getInst]
    }
    puts "Trunk [dict get $trunk name]: root [$root_net getName], [llength $segments] buffers, [llength $taps] taps"
}

if {[llength $tap_nets]} {
    reset_cts_config
    clock_tree_synthesis -clk_nets $tap_nets -buf_list $clock_buffers \
        -sink_clustering_buffer $clock_leaf_buffer -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
        -sink_clustering_max_diameter $clock_cluster_diameter \
        -apply_ndr $clock_ndr -repair_clock_nets -dont_use_dummy_load

    # The builder legalizes the taps' buffers wherever it finds room, up to
    # a channel away. Each goes back to the centre of its loads, the
    # leaves first.
    foreach tap_name $tap_nets {
        set buffers {}
        set pending [list [$block findNet $tap_name]]
        while {[llength $pending]} {
            set pending [lassign $pending net]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || ![string match clkbuf* [$inst getName]]} continue
                lappend buffers $inst
                lappend pending [[$inst findITerm X] getNet]
            }
        }
        foreach inst [lreverse $buffers] {
            set sum_x 0
            set sum_y 0
            set loads 0
            foreach iterm [[[$inst findITerm X] getNet] getITerms] {
                if {![$iterm isInputSignal]} continue
                lassign [[$iterm getInst] getLocation] x y
                incr sum_x $x
                incr sum_y $y
                incr loads
            }
            $inst setLocation [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]
        }
    }
}

# ----------------------------------------------------------------------------
# Leaf buffers
# ----------------------------------------------------------------------------
# The builder gives every level of a branch the same buffer. Every buffer of
# the clock network whose loads are all register clock pins is swapped to the
# leaf buffer, and swapped back where the estimated slew at one of its loads
# exceeds clock_leaf_slew at slow (a gated branch can spread a few registers
# over half a millimetre). Drivers of clock gates and macros keep their size,
# so the gated branches and the SRAMs keep the arrival that the builder
# balanced. A buffer that drives a hardened block's clock pin takes
# clock_block_buffer, because the block's timing view was written for a
# sharp edge at its pin.
proc clock_network_buffers {} {
    global block
    set buffers {}
    set pending {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set port [$block findBTerm [get_full_name $source]]
            if {$port ne "NULL" && [$port getNet] ne "NULL"} {
                lappend pending [$port getNet]
            }
        }
    }
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![string match sg13g2_buf_* $master] && ![string match *lgcp* $master]} continue
            if {[string match sg13g2_buf_* $master]} {
                lappend buffers $inst
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $buffers
}

proc clock_loads {inst} {
    set loads {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

if {[info exists clock_leaf_buffer]} {
    set leaf_master [[ord::get_db] findMaster $clock_leaf_buffer]
    set swapped {}
    set block_drivers 0
    foreach inst [clock_network_buffers] {
        set kinds {}
        foreach iterm [clock_loads $inst] {
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock]} {
                dict set kinds block 1
            } elseif {[string match sg13g2_*df* [$master getName]]} {
                dict set kinds register 1
            } else {
                dict set kinds other 1
            }
        }
        if {[dict exists $kinds block] && [info exists clock_block_buffer]} {
            $inst swapMaster [[ord::get_db] findMaster $clock_block_buffer]
            incr block_drivers
        } elseif {[dict keys $kinds] eq "register" && [[$inst getMaster] getName] ne $clock_leaf_buffer} {
            lappend swapped [list $inst [$inst getMaster]]
            $inst swapMaster $leaf_master
        }
    }

    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set restored 0
    foreach entry $swapped {
        lassign $entry inst master
        set worst 0.0
        foreach iterm [clock_loads $inst] {
            set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
        if {$worst > $clock_leaf_slew} {
            $inst swapMaster $master
            incr restored
        }
    }
    puts "Leaf clock buffers: [expr {[llength $swapped] - $restored}] swapped to $clock_leaf_buffer,\
          $restored kept for slew, $block_drivers block drivers"

    # A branch buffer can drive a register or a clock gate beside its other
    # loads over a long net: run 21 left one register 1,000 um of branch
    # wire behind a sg13g2_buf_8 (180 ps at typical). Every buffer of the
    # clock network whose estimated slew at slow exceeds clock_leaf_slew at a
    # register or clock gate clock pin takes the next size of
    # clock_buffer_sizes, until none does or the largest is reached.
    set upsized 0
    for {set round 0} {$round < [llength $clock_buffer_sizes]} {incr round} {
        estimate_parasitics -placement
        set changed {}
        foreach inst [clock_network_buffers] {
            set worst 0.0
            foreach iterm [clock_loads $inst] {
                set master [[$iterm getInst] getMaster]
                if {![string match sg13g2_*df* [$master getName]] && ![string match *lgcp* [$master getName]]} continue
                set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                set worst [expr {max($worst, [get_property $pin slew_max])}]
            }
            set size [lsearch -exact $clock_buffer_sizes [[$inst getMaster] getName]]
            if {$worst > $clock_leaf_slew && $size >= 0 && $size < [llength $clock_buffer_sizes] - 1} {
                lappend changed $inst [lindex $clock_buffer_sizes [expr {$size + 1}]]
            }
        }
        if {![llength $changed]} break
        foreach {inst master} $changed {
            $inst swapMaster [[ord::get_db] findMaster $master]
            incr upsized
        }
    }
    puts "Clock buffers upsized for slew: $upsized"

    # Where the largest size still leaves a clock pin over clock_leaf_slew,
    # the wire itself is too long: the pin moves to the nearest buffer that
    # hangs from the same net, lies within clock_cluster_diameter of it and
    # drives fewer than clock_cluster_size register or gate clock pins,
    # which passes the same edge one buffer later, or else takes a leaf
    # buffer of its own beside its cell. A sibling further away would leave
    # the pin at the end of a wire as long as before or longer. Every pin is
    # judged before any moves, since a move leaves the estimate of its net
    # stale.
    estimate_parasitics -placement
    set moved 0
    set own 0
    set over_pins {}
    foreach inst [clock_network_buffers] {
        foreach iterm [clock_loads $inst] {
            set sink [$iterm getInst]
            set sink_master [[$sink getMaster] getName]
            if {![string match sg13g2_*df* $sink_master] && ![string match *lgcp* $sink_master]} continue
            set pin [sta::find_pin [$sink getName]/[[$iterm getMTerm] getName]]
            set slew [get_property $pin slew_max]
            if {$slew > $clock_leaf_slew} {
                lappend over_pins [list $inst $iterm $slew]
            }
        }
    }
    foreach entry $over_pins {
        lassign $entry inst iterm slew
        set sink [$iterm getInst]
        lassign [$sink getLocation] sink_x sink_y
        set best ""
        set best_distance 0
        foreach sibling [clock_loads $inst] {
            set buffer [$sibling getInst]
            if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} continue
            set loads [clock_loads $buffer]
            if {[llength $loads] >= $clock_cluster_size} continue
            set sinks_only 1
            foreach load $loads {
                set name [[[$load getInst] getMaster] getName]
                if {![string match sg13g2_*df* $name] && ![string match *lgcp* $name]} {
                    set sinks_only 0
                }
            }
            if {!$sinks_only} continue
            lassign [$buffer getLocation] x y
            set distance [expr {abs($x - $sink_x) + abs($y - $sink_y)}]
            if {$distance > $clock_cluster_diameter * $dbu} continue
            if {$best eq "" || $distance < $best_distance} {
                set best $buffer
                set best_distance $distance
            }
        }
        lassign [$inst getLocation] driver_x driver_y
        puts [format "  slew %s %.3f ns on %s at %.0f um, nearest sibling %s at %.0f um" [$sink getName] \
            $slew [$inst getName] [expr {(abs($driver_x - $sink_x) + abs($driver_y - $sink_y)) / double($dbu)}] \
            [expr {$best eq "" ? "none" : [$best getName]}] [expr {$best_distance / double($dbu)}]]
        $iterm disconnect
        if {$best ne ""} {
            $iterm connect [[$best findITerm X] getNet]
            incr moved
        } else {
            set leaf [odb::dbInst_create $block $leaf_master "clkbuf_slew_$own"]
            set leaf_net [odb::dbNet_create $block "clknet_slew_$own"]
            $leaf_net setSigType CLOCK
            [$leaf findITerm A] connect [[$inst findITerm X] getNet]
            [$leaf findITerm X] connect $leaf_net
            $iterm connect $leaf_net
            $leaf setLocation $sink_x $sink_y
            $leaf setPlacementStatus PLACED
            incr own
        }
    }
    estimate_parasitics -placement
    set over 0
    foreach inst [clock_network_buffers] {
        foreach iterm [clock_loads $inst] {
            set name [[[$iterm getInst] getMaster] getName]
            if {![string match sg13g2_*df* $name] && ![string match *lgcp* $name]} continue
            set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            if {[get_property $pin slew_max] > $clock_leaf_slew} {
                incr over
            }
        }
    }
    puts "Clock pins moved for slew: $moved to a neighbouring leaf, $own to a leaf of their own;\
          $over still over $clock_leaf_slew ns"
}

# ----------------------------------------------------------------------------
# Register balance
# ----------------------------------------------------------------------------
# The builder balances gated against free branches coarsely, and release 1.1's
# partition registers spread over 0.92 ns at slow (run 23). Registers are
# grouped by the clock gate that they hang from, or by their leaf buffer on
# a free branch. The builder's delay buffers go from ahead of late groups,
# and pad buffers go ahead of early groups, until every group lies within
# clock_balance_window of the mean at slow of the registers, those of the
# hardened blocks included. A hardened block's clock pin is a group whose
# registers arrive at the pin's time plus the block's mean insertion delay
# from its views.
proc clock_driver {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return NULL
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return NULL
    }
    return [$driver getInst]
}

proc clock_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return $iterm
        }
    }
    foreach name {A CLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

proc pin_arrival {iterm} {
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    return [sta::time_ui_sta [get_property $pin arrival_max_rise]]
}

# Buffers ahead of a pin, placed at the pin's cell or at a given point. The
# last takes its own master where it drives a long wire.
proc pad_clock_pin {iterm count master {point {}} {last ""}} {
    global block balance_pads
    if {[llength $point]} {
        lassign $point x y
    } else {
        lassign [[$iterm getInst] getLocation] x y
    }
    set net [$iterm getNet]
    $iterm disconnect
    for {set index 0} {$index < $count} {incr index} {
        set pad_master $master
        if {$last ne "" && $index == $count - 1} {
            set pad_master $last
        }
        set pad [odb::dbInst_create $block [[ord::get_db] findMaster $pad_master] "clkbal_pad_$balance_pads"]
        set pad_net [odb::dbNet_create $block "clkbal_net_$balance_pads"]
        incr balance_pads
        $pad_net setSigType CLOCK
        [$pad findITerm A] connect $net
        [$pad findITerm X] connect $pad_net
        $pad setLocation $x $y
        $pad setPlacementStatus PLACED
        set net $pad_net
    }
    $iterm connect $net
}

# Groups by name, each with its balance pin and its arrivals at slow
proc balance_groups {} {
    global block clock_port station_pins block_clock_insertion block_clock_registers
    lassign [::clock_arrival::measure $clock_port] name pins means
    set groups {}
    dict for {pin corners} $pins {
        set iterm [sta::sta_to_db_pin $pin]
        if {[dict exists $station_pins [string map {\\ {}} [[$iterm getInst] getName]]]} continue
        set leaf [clock_driver $iterm]
        if {$leaf eq "NULL"} continue
        set key [$leaf getName]
        set balance [clock_input $leaf]
        set up $leaf
        set path {}
        set gated 0
        while {$up ne "NULL"} {
            lappend path [$up getName]
            if {!$gated && [string match *lgcp* [[$up getMaster] getName]]} {
                set key [$up getName]
                set balance [clock_input $up]
                set gated 1
            }
            set input [clock_input $up]
            if {$input eq "NULL"} break
            set up [clock_driver $input]
        }
        if {![dict exists $groups $key]} {
            dict set groups $key [dict create balance $balance arrivals {} path $path pins {}]
        }
        dict with groups $key {
            lappend arrivals [dict get $corners slow]
            lappend pins $iterm
        }
    }
    foreach inst [$block getInsts] {
        if {![dict exists $block_clock_insertion [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK" || ![$iterm isInputSignal]} continue
            set arrival [expr {[pin_arrival $iterm] + [dict get $block_clock_insertion [[$inst getMaster] getName]]}]
            set balance $iterm
            set driver [clock_driver $iterm]
            if {$driver ne "NULL" && [llength [clock_loads $driver]] == 1} {
                set balance [clock_input $driver]
            }
            set count [dict get $block_clock_registers [[$inst getMaster] getName]]
            set path {}
            set up [clock_driver $iterm]
            while {$up ne "NULL"} {
                lappend path [$up getName]
                set input [clock_input $up]
                if {$input eq "NULL"} break
                set up [clock_driver $input]
            }
            dict set groups [$inst getName] [dict create balance $balance arrivals [lrepeat $count $arrival] block 1 path $path]
        }
    }
    return $groups
}

# The builder's delay buffers ahead of each group
proc group_delay_buffers {balance} {
    set found {}
    set up [clock_driver $balance]
    while {$up ne "NULL"} {
        if {[string match delaybuf_* [$up getName]] || [string match clkbal_pad_* [$up getName]]} {
            lappend found $up
        }
        set input [clock_input $up]
        if {$input eq "NULL"} break
        set up [clock_driver $input]
    }
    return $found
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# The input pins on a net
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Liberty's fanout limit of clock_cluster_size binds every clock net. Where
# a net holds more loads, the given ones (first) and then others leave it in
# groups of the cluster size, each group behind a copy of the net's driver
# that hangs from the driver's own input net and sits at the group's centre,
# so that they keep the arrival of the net they leave. The driver's input
# net is split in turn where the copies fill it. Only a buffer's net is
# split; any other driver stops the stage.
set fanout_copies 0
proc split_clock_net {net movers} {
    global block clock_cluster_size fanout_copies
    set loads [net_loads $net]
    if {[llength $loads] <= $clock_cluster_size} {
        return
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        error "clock net [$net getName] has [llength $loads] loads and no buffer to copy"
    }
    set driver [$driver getInst]
    set input [[$driver findITerm A] getNet]
    set order {}
    foreach iterm $movers {
        if {$iterm in $loads} {
            lappend order $iterm
        }
    }
    foreach iterm $loads {
        if {$iterm ni $order} {
            lappend order $iterm
        }
    }
    set excess [expr {[llength $loads] - $clock_cluster_size}]
    set count [expr {max($excess, [llength [lmap iterm $movers {expr {$iterm in $loads ? 1 : [continue]}}]])}]
    set moving [lrange $order 0 [expr {$count - 1}]]
    set located {}
    foreach iterm $moving {
        lassign [[$iterm getInst] getLocation] x y
        lappend located [list $x $y $iterm]
    }
    set located [lsort -integer -index 0 $located]
    set copies {}
    for {set first 0} {$first < [llength $located]} {incr first $clock_cluster_size} {
        set group [lrange $located $first [expr {$first + $clock_cluster_size - 1}]]
        set copy [odb::dbInst_create $block [$driver getMaster] "clkbuf_fanout_$fanout_copies"]
        set copy_net [odb::dbNet_create $block "clknet_fanout_$fanout_copies"]
        incr fanout_copies
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect $input
        [$copy findITerm X] connect $copy_net
        set sum_x 0
        set sum_y 0
        foreach load $group {
            lassign $load x y iterm
            $iterm disconnect
            $iterm connect $copy_net
            incr sum_x $x
            incr sum_y $y
        }
        $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $copy setPlacementStatus PLACED
        lappend copies [$copy findITerm A]
        puts "  [$net getName]: [llength $group] loads to a copy of [$driver getName]"
    }
    split_clock_net $input $copies
}

if {[info exists clock_balance_window]} {
    set balance_pads 0
    set removed 0
    set station_pins {}
    dict for {name members} $trunk_stations {
        foreach inst $members {
            dict set station_pins [string map {\\ {}} [$inst getName]] 1
        }
    }
    set block_clock_insertion {}
    set block_clock_registers {}
    if {[info exists block_clock_files]} {
        dict for {master file} $block_clock_files {
            set channel [open $file]
            set text [read $channel]
            close $channel
            if {![regexp {slow\s+registers\s+(\d+)\s+min\s+\S+\s+mean\s+(\S+)} $text -> count insertion]} {
                error "no mean clock insertion at slow in $file"
            }
            dict set block_clock_insertion $master [expr {$insertion * 1e-9}]
            dict set block_clock_registers $master $count
        }
    }
    set_propagated_clock [all_clocks]
    set padding 0
    set settled {}
    set lifted_gates {}
    for {set round 0} {$round < $clock_balance_rounds} {incr round} {
        estimate_parasitics -placement
        set groups [balance_groups]
        set all {}
        set own {}
        dict for {key group} $groups {
            lappend all {*}[dict get $group arrivals]
            if {![dict exists $group block]} {
                lappend own {*}[dict get $group arrivals]
            }
        }

        # The target is the mean of the level's registers and its blocks',
        # and stays where the padding starts, since pads move it
        if {!$padding} {
            set target [mean $all]
        }
        set low  [expr {$target - $clock_balance_window}]
        set high [expr {$target + $clock_balance_window}]
        puts [format "Balance round %d: registers %d, %.3f to %.3f ns, target %.3f ns" $round [llength $own] \
            [expr {[tcl::mathfunc::min {*}$own] * 1e9}] [expr {[tcl::mathfunc::max {*}$own] * 1e9}] [expr {$target * 1e9}]]
        dict for {key group} $groups {
            if {[dict exists $group block]} {
                puts [format "  %s registers' mean %+.3f ns" $key [expr {([lindex [dict get $group arrivals] 0] - $target) * 1e9}]]
            }
        }

        # Late groups: score each delay buffer by the registers it would
        # bring into the window against those it would push below it
        # Delay buffers ahead of an SRAM clock pin stay, because the SRAM
        # read and write paths were timed with them
        set kept {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ni $early_clock_masters} continue
            foreach pin $early_clock_pins {
                foreach buffer [group_delay_buffers [$inst findITerm $pin]] {
                    dict set kept [$buffer getName] 1
                }
            }
        }

        set scores {}
        set reaches {}
        dict for {key group} $groups {
            set arrivals [dict get $group arrivals]
            foreach buffer [group_delay_buffers [dict get $group balance]] {
                if {[dict exists $kept [$buffer getName]]} continue
                set delay [expr {[pin_arrival [$buffer findITerm X]] - [pin_arrival [$buffer findITerm A]]}]
                set gain 0
                foreach arrival $arrivals {
                    if {$arrival > $high} {
                        incr gain
                    } elseif {$arrival - $delay < $low} {
                        incr gain -1
                    }
                }
                dict incr scores [$buffer getName] $gain
                dict lappend reaches [$buffer getName] $key
            }
        }
        # A late gated group behind a delay buffer that an SRAM path keeps
        # takes its gate's clock from ahead of that buffer where that lands
        # it within the window, or within one pad below it. A gate that the
        # lift would leave further ahead stays, and the pads below deal with
        # the spread instead.
        if {!$padding} {
            set lifts 0
            set lifted_onto {}
            dict for {key group} $groups {
                if {[dict exists $group block] || [dict exists $lifted_gates $key]} continue
                set balance [dict get $group balance]
                if {![string match *lgcp* [[[$balance getInst] getMaster] getName]]} continue
                set arrivals [dict get $group arrivals]
                set group_latest [tcl::mathfunc::max {*}$arrivals]
                if {$group_latest <= $high} continue
                set held [lmap buffer [group_delay_buffers $balance] {
                    expr {[dict exists $kept [$buffer getName]] ? $buffer : [continue]}
                }]
                if {![llength $held]} continue
                set input [[lindex $held 0] findITerm A]
                set saved [expr {[pin_arrival $balance] - [pin_arrival $input]}]
                if {$group_latest - $saved > $high || [mean $arrivals] - $saved < $low - $clock_pad_delay} continue
                dict set lifted_gates $key 1
                $balance disconnect
                $balance connect [$input getNet]
                dict lappend lifted_onto [[$input getNet] getName] $balance
                puts [format "  gate %s lifted past %s, latest register %+.3f ns, %.3f ns saved" $key \
                    [[lindex $held 0] getName] [expr {($group_latest - $target) * 1e9}] [expr {$saved * 1e9}]]
                incr lifts
            }
            dict for {name movers} $lifted_onto {
                split_clock_net [$block findNet $name] $movers
            }
            if {$lifts} continue
        }

        set bypass {}
        dict for {name score} $scores {
            if {$score > 0 && (!$padding || [string match clkbal_pad_* $name])} {
                lappend bypass [list $score $name]
            }
        }
        set changes 0
        if {[llength $bypass]} {
            # The best first, and one buffer a round for each group
            set touched {}
            foreach entry [lsort -integer -decreasing -index 0 $bypass] {
                set name [lindex $entry 1]
                set shared 0
                foreach key [dict get $reaches $name] {
                    if {[dict exists $touched $key]} {
                        set shared 1
                    }
                }
                if {$shared} continue
                # Its loads join the net ahead of it, which must stay within
                # the fanout limit or have a buffer to copy
                set buffer [$block findInst $name]
                set upstream [[$buffer findITerm A] getNet]
                set output [[$buffer findITerm X] getNet]
                set moving [net_loads $output]
                set upstream_driver [$upstream getFirstOutput]
                if {[llength [net_loads $upstream]] - 1 + [llength $moving] > $clock_cluster_size
                    && ($upstream_driver eq "NULL"
                        || ![string match sg13g2_buf_* [[[$upstream_driver getInst] getMaster] getName]])} continue
                foreach key [dict get $reaches $name] {
                    dict set touched $key 1
                    if {$padding} {
                        dict set settled $key 1
                    }
                }
                set far 0
                if {$upstream_driver ne "NULL"} {
                    lassign [[$upstream_driver getInst] getLocation] ux uy
                    foreach iterm $moving {
                        lassign [[$iterm getInst] getLocation] lx ly
                        set far [expr {max($far, abs($lx - $ux) + abs($ly - $uy))}]
                    }
                    lassign [$buffer getLocation] bx by
                    puts [format "  bypass %s at %.0f um from %s, its loads up to %.0f um from it" $name \
                        [expr {(abs($bx - $ux) + abs($by - $uy)) / double($dbu)}] [[$upstream_driver getInst] getName] [expr {$far / double($dbu)}]]
                }
                foreach iterm $moving {
                    $iterm disconnect
                    $iterm connect $upstream
                }
                [$buffer findITerm A] disconnect
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $output
                split_clock_net $upstream $moving
                incr removed
            }
            continue
        }

        # Early groups: pad buffers by the delay of one pad, as measured on
        # the pads of earlier rounds
        set padding 1
        set pad_delays {}
        foreach inst [$block getInsts] {
            if {[string match clkbal_pad_* [$inst getName]]} {
                lappend pad_delays [expr {[pin_arrival [$inst findITerm X]] - [pin_arrival [$inst findITerm A]]}]
            }
        }
        set pad_delay $clock_pad_delay
        if {[llength $pad_delays]} {
            set pad_delay [expr {[tcl::mathop::+ {*}$pad_delays] / [llength $pad_delays]}]
        }
        puts [format "  pads %d, delay %.3f ns" [llength $pad_delays] [expr {$pad_delay * 1e9}]]

        # A pad delays every group behind its pin, and none goes ahead of
        # an SRAM clock pin
        set sram_paths {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ni $early_clock_masters} continue
            foreach pin $early_clock_pins {
                set up [clock_driver [$inst findITerm $pin]]
                while {$up ne "NULL"} {
                    dict set sram_paths [$up getName] 1
                    set input [clock_input $up]
                    if {$input eq "NULL"} break
                    set up [clock_driver $input]
                }
            }
        }
        set behind {}
        dict for {key group} $groups {
            foreach name [dict get $group path] {
                dict lappend behind $name $key
            }
        }
        set padded {}
        dict for {key group} $groups {
            if {[dict exists $padded $key]} continue
            set balance [dict get $group balance]
            set at [[$balance getInst] getName]
            if {[dict exists $sram_paths $at]} continue
            set others [expr {[dict exists $behind $at] ? [dict get $behind $at] : [list $key]}]
            set arrivals {}
            foreach other $others {
                lappend arrivals {*}[dict get $groups $other arrivals]
            }
            set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
            set latest [tcl::mathfunc::max {*}$arrivals]
            set count [expr {int(round(($target - $mean) / $pad_delay))}]
            while {$count > 0 && $latest + $count * $pad_delay > $high} {
                incr count -1
            }
            if {[dict exists $settled $key]} continue

            # A register or two that a branch buffer drives beside other
            # branches take pads at their own clock pins
            set own_arrivals [dict get $group arrivals]
            if {$count <= 0 && [llength $others] > 1 && [llength $own_arrivals] <= 2} {
                set own_count [expr {int(round(($target - [mean $own_arrivals]) / $pad_delay))}]
                while {$own_count > 0 && [tcl::mathfunc::max {*}$own_arrivals] + $own_count * $pad_delay > $high} {
                    incr own_count -1
                }
                if {$own_count > 0} {
                    foreach pin [dict get $group pins] {
                        pad_clock_pin $pin $own_count $clock_pad_buffer
                    }
                    dict set padded $key 1
                    incr changes
                }
                continue
            }
            # A gated group that a late register keeps from its pads takes
            # them at the leaf buffers of its early registers, or at the
            # registers' own pins where a late register hangs behind the
            # leaf, such as one moved to a leaf of its own for slew
            set gate_master [[[$balance getInst] getMaster] getName]
            if {$count <= 0 && [llength $others] == 1 && [string match *lgcp* $gate_master]
                && [tcl::mathfunc::min {*}$own_arrivals] < $low} {
                set leaves {}
                set under {}
                foreach pin [dict get $group pins] arrival $own_arrivals {
                    set leaf [clock_driver $pin]
                    dict lappend leaves [$leaf getName] [list $pin $arrival]
                    set up $leaf
                    while {$up ne "NULL"} {
                        dict lappend under [$up getName] $arrival
                        if {[$up getName] eq $key} break
                        set input [clock_input $up]
                        if {$input eq "NULL"} break
                        set up [clock_driver $input]
                    }
                }
                dict for {leaf_name members} $leaves {
                    set leaf_arrivals [lmap member $members {lindex $member 1}]
                    set leaf_count [expr {int(round(($target - [mean $leaf_arrivals]) / $pad_delay))}]
                    set latest_behind [tcl::mathfunc::max {*}[dict get $under $leaf_name]]
                    while {$leaf_count > 0 && $latest_behind + $leaf_count * $pad_delay > $high} {
                        incr leaf_count -1
                    }
                    if {$leaf_count > 0} {
                        pad_clock_pin [clock_input [$block findInst $leaf_name]] $leaf_count $clock_pad_buffer
                        incr changes
                        continue
                    }
                    foreach member $members {
                        lassign $member pin arrival
                        set pin_count [expr {int(round(($target - $arrival) / $pad_delay))}]
                        while {$pin_count > 0 && $arrival + $pin_count * $pad_delay > $high} {
                            incr pin_count -1
                        }
                        if {$pin_count > 0} {
                            pad_clock_pin $pin $pin_count $clock_pad_buffer
                            incr changes
                        }
                    }
                }
                dict set padded $key 1
                continue
            }
            if {$count <= 0} continue
            set point {}
            set last ""
            if {[dict exists $group block] && [[[$balance getInst] getMaster] isBlock]} {
                set point [[clock_driver $balance] getLocation]
                set last $clock_block_buffer
            }
            pad_clock_pin $balance $count $clock_pad_buffer $point $last
            foreach other $others {
                dict set padded $other 1
            }
            incr changes
        }
        if {!$changes} {
            # Where the pads leave the functional registers spread wider
            # than the stop less 20 ps, the latest lying behind delay
            # buffers that no bypass takes out, the pads aim higher, so that
            # the earliest groups come within the stop less half the window
            # of the latest, and pad on
            set functional {}
            dict for {key group} $groups {
                if {[dict exists $group block]} continue
                foreach pin [dict get $group pins] arrival [dict get $group arrivals] {
                    if {![string match spare_* [[$pin getInst] getName]]} {
                        lappend functional $arrival
                    }
                }
            }
            set latest_functional [tcl::mathfunc::max {*}$functional]
            set floor [expr {$latest_functional - $clock_balance_spread + $clock_balance_window / 2}]
            if {$latest_functional - [tcl::mathfunc::min {*}$functional] > $clock_balance_spread - 20e-12
                && $floor > $target + 5e-12} {
                puts [format "  pad aim raised from %.3f to %.3f ns by the latest register" \
                    [expr {$target * 1e9}] [expr {$floor * 1e9}]]
                set target $floor
                set low  [expr {$target - $clock_balance_window}]
                set high [expr {$target + $clock_balance_window}]
                continue
            }
            break
        }
    }
    puts "Register balance: $removed delay buffers removed, $balance_pads pad buffers"

    # The stage stops where the balance missed its aim
    estimate_parasitics -placement
    set groups [balance_groups]
    set all {}
    set own {}
    set off {}
    dict for {key group} $groups {
        lappend all {*}[dict get $group arrivals]
        if {![dict exists $group block]} {
            lappend own {*}[dict get $group arrivals]
        }
    }
    set target [mean $all]

    # Spare flops have only the scan shift path, so they stay out of the
    # spread that stops the stage
    set functional {}
    dict for {key group} $groups {
        if {[dict exists $group block]} continue
        foreach pin [dict get $group pins] arrival [dict get $group arrivals] {
            if {![string match spare_* [[$pin getInst] getName]]} {
                lappend functional $arrival
            }
        }
    }
    set spread [expr {[tcl::mathfunc::max {*}$functional] - [tcl::mathfunc::min {*}$functional]}]

    # Every clock net within the fanout limit
    set full {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set loads [llength [net_loads $net]]
        if {$loads > $clock_cluster_size && [$net getFirstOutput] ne "NULL"} {
            lappend full "[$net getName] ($loads)"
        }
    }
    puts "Clock nets over $clock_cluster_size loads after the balance: [llength $full]; driver copies $fanout_copies"
    set report [open $report_dir/cts_balance.txt w]
    puts $report [format "registers %d  spread %.3f ns without spare flops  mean of all %.3f ns  mean of own %.3f ns  delay buffers removed %d  pads %d" \
        [llength $own] [expr {$spread * 1e9}] [expr {$target * 1e9}] [expr {[mean $own] * 1e9}] $removed $balance_pads]
    set ranked {}
    dict for {key group} $groups {
        if {![dict exists $group block]} {
            set arrivals [dict get $group arrivals]
            lappend ranked [list [mean $arrivals] $key [llength $arrivals] \
                [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
        }
    }
    set ranked [lsort -real -index 0 $ranked]
    foreach entry [concat [lrange $ranked 0 4] [lrange $ranked end-4 end]] {
        lassign $entry average key count earliest latest
        puts $report [format "%-60s %5d  mean %+.3f  min %+.3f  max %+.3f ns" $key $count \
            [expr {($average - $target) * 1e9}] [expr {($earliest - $target) * 1e9}] [expr {($latest - $target) * 1e9}]]
    }
    dict for {key group} $groups {
        if {[dict exists $group block]} {
            set offset [expr {[lindex [dict get $group arrivals] 0] - $target}]
            puts $report [format "%-12s registers' mean %+.3f ns" $key [expr {$offset * 1e9}]]
            if {abs($offset) > $clock_balance_window} {
                lappend off $key
            }
        }
    }
    puts $report "clock nets over $clock_cluster_size loads: [llength $full] [join $full {, }]; driver copies $fanout_copies"
    close $report
    if {$spread > $clock_balance_spread} {
        error [format "functional registers spread over %.3f ns at slow after the balance" [expr {$spread * 1e9}]]
    }
    if {[llength $off]} {
        error "block registers off the mean by more than the window: $off"
    }
    if {[llength $full]} {
        error "clock nets over the fanout limit of $clock_cluster_size after the balance: $full"
    }
}

# ----------------------------------------------------------------------------
# Trunk balance
# ----------------------------------------------------------------------------
# Delay buffers go where a station is early against the mean of the strip's
# registers at the slow corner: those that every station of a trunk needs at
# its root, the rest at each tap. Two more rounds add buffers at the taps by
# the delay that the last round's buffers gave.
proc station_of_pins {} {
    global trunk_stations
    set map {}
    dict for {name members} $trunk_stations {
        foreach inst $members {
            dict set map [string map {\\ {}} [$inst getName]] $name
        }
    }
    return $map
}

proc trunk_arrivals {corner} {
    global clock_port
    set map [station_of_pins]
    lassign [::clock_arrival::measure $clock_port] name pins means
    set sums {}
    set counts {}
    dict for {pin values} $pins {
        set inst [string map {\\ {}} [sta::get_full_name [$pin instance]]]
        set group [expr {[dict exists $map $inst] ? [dict get $map $inst] : "strip"}]
        if {![dict exists $sums $group]} {
            dict set sums $group 0.0
        }
        dict set sums $group [expr {[dict get $sums $group] + [dict get $values $corner]}]
        dict incr counts $group
    }
    return [dict map {group sum} $sums {expr {$sum / [dict get $counts $group]}}]
}

if {[llength $clock_trunks]} {
    set_propagated_clock [all_clocks]
    set pad_delay 0.13e-9
    for {set round 0} {$round < 3} {incr round} {
        estimate_parasitics -placement
        set arrivals [trunk_arrivals slow]
        set target [expr {[dict get $arrivals strip] - $trunk_lead * 1e-9}]
        set line [format "Trunk round %d: strip %.3f ns" $round [expr {$target * 1e9}]]
        dict for {group arrival} $arrivals {
            if {$group ne "strip"} {
                append line [format ", %s %+.3f" $group [expr {($arrival - $target) * 1e9}]]
            }
        }
        puts $line

        # The delay of one buffer, from what the last round's buffers gave
        if {$round > 0} {
            set gained 0.0
            set added 0
            dict for {name count} $last_pads {
                if {$count > 0} {
                    set gained [expr {$gained + [dict get $arrivals $name] - [dict get $last_arrivals $name]}]
                    incr added $count
                }
            }
            if {$added > 0 && $gained > 0} {
                set pad_delay [expr {$gained / $added}]
            }
        }
        set step $pad_delay

        set last_pads {}
        foreach trunk $clock_trunks {
            set names [dict get $trunk stations]
            set deficits [lmap name $names {expr {$target - [dict get $arrivals $name]}}]
            set shared 0
            if {$round == 0} {
                set shared [expr {max(0, int(floor([tcl::mathfunc::min {*}$deficits] / $step)))}]
                set root [dict get $trunk_taps [dict get $trunk name] root]
                pad_pin [$root findITerm A] $shared clktrunk_pad
            }
            foreach name $names deficit $deficits {
                set count [expr {max(0, int(round($deficit / $step)) - $shared)}]
                set tap [dict get $trunk_taps [dict get $trunk name] $name]
                pad_pin [$tap findITerm A] $count clktrunk_pad
                dict set last_pads $name [expr {$count + $shared}]
            }
        }
        set last_arrivals $arrivals
    }
}

set_propagated_clock [all_clocks]
detailed_placement

# Stations against the strip once legalized; a station off by more than
# trunk_tolerance at the slow corner stops the stage.
if {[llength $clock_trunks]} {
    estimate_parasitics -placement
    set report [open $report_dir/cts_trunks.txt w]
    foreach corner $corners {
        set arrivals [trunk_arrivals $corner]
        dict for {group arrival} $arrivals {
            set offset [expr {($arrival - [dict get $arrivals strip]) * 1e9}]
            puts $report [format "%-14s %-5s %7.3f ns  %+7.3f ns" $group $corner [expr {$arrival * 1e9}] $offset]
            if {$corner eq "slow" && abs($offset + $trunk_lead) > $trunk_tolerance} {
                lappend off_stations $group
            }
        }
    }
    close $report
    if {[info exists off_stations]} {
        error "stations off the strip's mean arrival by more than $trunk_tolerance ns: $off_stations"
    }
}

# Port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock reports
# ----------------------------------------------------------------------------
# Latency of every register clock pin at each corner, which the top level
# balances against, and the port registers' distance from the mean.
proc report_clock_arrival {clock file} {
    global corners
    lassign [::clock_arrival::measure $clock] name pins means
    set report [open $file w]
    foreach corner $corners {
        set latencies {}
        dict for {pin values} $pins {
            lappend latencies [dict get $values $corner]
        }
        set latencies [lsort -real $latencies]
        puts $report [format "%-6s %-5s registers %5d  min %6.3f  mean %6.3f  max %6.3f ns" \
            $name $corner [llength $latencies] [expr {[lindex $latencies 0] * 1e9}] \
            [expr {[dict get $means $corner] * 1e9}] [expr {[lindex $latencies end] * 1e9}]]
    }
    close $report
}
report_clock_arrival $clock_port $report_dir/cts_clock.txt
report_clock_skew -setup -scenes slow > $report_dir/cts_skew.txt
report_clock_skew -hold -scenes fast >> $report_dir/cts_skew.txt

set summary [open $report_dir/cts_timing.txt w]
puts $summary [format "%-28s %10.3f ns" "setup WNS, tree only" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "%-28s %10.3f ns" "setup TNS, tree only" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "%-28s %10.3f ns" "hold WNS, tree only" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# ----------------------------------------------------------------------------
# Timing repair at both corners
# ----------------------------------------------------------------------------
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_checks -path_delay max -scenes slow -path_group $clock_port -group_path_count 10 \
    -format full_clock_expanded -fields {slew capacitance fanout} > $report_dir/cts_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 10 \
    -format full_clock_expanded > $report_dir/cts_hold_paths.txt

puts $summary [format "%-28s %10.3f ns" "setup WNS, repaired" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "%-28s %10.3f ns" "setup TNS, repaired" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "%-28s %10.3f ns" "hold WNS, repaired" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $summary [format "%-28s %10.3f ns" "hold TNS, repaired" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_electrical.txt
sta::redirect_file_begin $report_dir/cts_area.txt
report_design_area
sta::redirect_file_end

global_connect
write_db $build_dir/5_cts.odb

save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} $report_dir/cts.png

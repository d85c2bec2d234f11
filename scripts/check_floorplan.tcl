# ============================================================================
# check_floorplan.tcl : partition floorplan, scan and spares against targets
# ============================================================================

# ============================================================================
# Targets
# ============================================================================

# Starting utilization is standard-cell area over the core less the macros
# and their halos, judged with the cell area of RTL freeze that fixed the
# outline. The tolerance is in absolute points of that fraction.
set target_utilization       0.52
set utilization_tolerance    0.02

set target_macro_orient      R0
set target_pin_reach_um      1.0
set target_chains            4

# Shift time follows the longest chain, so it may exceed the shortest by
# at most 2% and one flop.
set chain_spread             0.02

set target_spare_group_cells 11

set target_west_pattern      ig_*
set target_max_route_layer   Metal5
set target_supply_layer      TopMetal1

# ============================================================================
# Inputs
# ============================================================================

set floorplan_odb build/tsa_ingress/2_floorplan.odb
set placed_odb    build/tsa_ingress/4_place.odb
if {[info exists ::env(FLOORPLAN_ODB)]} {
    set floorplan_odb $::env(FLOORPLAN_ODB)
}
if {[info exists ::env(PLACED_ODB)]} {
    set placed_odb $::env(PLACED_ODB)
}

set failures 0
set checks   0

proc report {name passed detail} {
    global failures checks
    incr checks
    if {$passed} {
        puts [format "PASS %-26s %s" $name $detail]
    } else {
        incr failures
        puts [format "FAIL %-26s %s" $name $detail]
    }
}

# A check returns {passed detail}. One that stops with an error fails.
proc check {name body} {
    if {[catch {uplevel #0 $body} result]} {
        report $name 0 "could not run: [lindex [split $result \n] 0]"
    } else {
        report $name {*}$result
    }
}

proc setting {name} {
    if {![info exists ::$name]} {
        error "flow/tsa_ingress.tcl sets no $name"
    }
    return [set ::$name]
}

# Flow settings
if {[catch {
    source flow/kit.tcl
    source flow/tsa_ingress.tcl
} message]} {
    puts "note: flow settings stopped early: [lindex [split $message \n] 0]"
}

# Databases
set placed_block    ""
set floorplan_block ""
if {[catch {
    read_db $placed_odb
    set placed_block [ord::get_db_block]
} message]} {
    puts "note: cannot read $placed_odb: $message"
}
if {[catch {
    set floorplan_db [odb::dbDatabase_create]
    odb::read_db $floorplan_db $floorplan_odb
    set floorplan_block [[$floorplan_db getChip] getBlock]
} message]} {
    puts "note: cannot read $floorplan_odb: $message"
}

proc need {block what} {
    if {$block eq ""} {
        error "no $what database"
    }
    return $block
}

proc um {block value} {
    return [expr {double($value) / [$block getDefUnits]}]
}

# ============================================================================
# Geometry queries
# ============================================================================

proc macros {block} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK"} {
            lappend found $inst
        }
    }
    if {![llength $found]} {
        error "no macro in [$block getName]"
    }
    return $found
}

proc is_placed {inst} {
    return [expr {[$inst getPlacementStatus] in {PLACED FIRM LOCKED COVER}}]
}

# {xlo ylo xhi yhi} of a macro grown by the flow's halo setting
proc keepout {inst} {
    set block [$inst getBlock]
    lassign [setting macro_halo] halo_x halo_y
    set halo_x [expr {round($halo_x * [$block getDefUnits])}]
    set halo_y [expr {round($halo_y * [$block getDefUnits])}]
    set box [$inst getBBox]
    return [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                 [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}

proc overlaps {box rect} {
    lassign $rect xlo ylo xhi yhi
    return [expr {[$box xMax] > $xlo && [$box xMin] < $xhi && [$box yMax] > $ylo && [$box yMin] < $yhi}]
}

# Area of the union of rectangles inside a clip rectangle
proc union_area {rects clip} {
    lassign $clip cxlo cylo cxhi cyhi
    set xs [list $cxlo $cxhi]
    set ys [list $cylo $cyhi]
    set clipped {}
    foreach rect $rects {
        lassign $rect xlo ylo xhi yhi
        set xlo [expr {max($xlo, $cxlo)}]
        set ylo [expr {max($ylo, $cylo)}]
        set xhi [expr {min($xhi, $cxhi)}]
        set yhi [expr {min($yhi, $cyhi)}]
        if {$xlo >= $xhi || $ylo >= $yhi} continue
        lappend clipped [list $xlo $ylo $xhi $yhi]
        lappend xs $xlo $xhi
        lappend ys $ylo $yhi
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    set area 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set x [lindex $xs $i]
        set width [expr {[lindex $xs $i+1] - $x}]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set y [lindex $ys $j]
            foreach rect $clipped {
                lassign $rect xlo ylo xhi yhi
                if {$x >= $xlo && $x < $xhi && $y >= $ylo && $y < $yhi} {
                    set area [expr {$area + double($width) * ([lindex $ys $j+1] - $y)}]
                    break
                }
            }
        }
    }
    return $area
}

proc is_standard_cell {master} {
    return [expr {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW CORE_FEEDTHRU CORE_ANTENNACELL}}]
}

# ============================================================================
# Netlist queries
# ============================================================================

proc is_scan_flop {master} {
    return [expr {[$master findMTerm SCD] ne "NULL"}]
}

proc is_plain_flop {master} {
    return [regexp {^sg13g2_df} [$master getName]]
}

# Buffers, inverters and delay cells pass a scan bit or an enable unchanged
# apart from its sense.
proc pass_input {inst} {
    set master [$inst getMaster]
    if {[is_scan_flop $master] || [is_plain_flop $master]} {
        return ""
    }
    set inputs {}
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        } elseif {[$iterm isOutputSignal]} {
            incr outputs
        }
    }
    if {[llength $inputs] == 1 && $outputs == 1} {
        return [lindex $inputs 0]
    }
    return ""
}

proc inverts {inst} {
    return [regexp {^sg13g2_inv} [[$inst getMaster] getName]]
}

# The driver of a net as {port NAME} or {pin ITERM}, or {} when undriven
proc driver {net} {
    if {$net eq "NULL"} {
        return {}
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list pin $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    return {}
}

# Walks back from a net through pass cells. Returns {kind object inversions}
# where kind is port, pin or none.
proc source_of {net} {
    set inversions 0
    for {set step 0} {$step < 64} {incr step} {
        set found [driver $net]
        if {![llength $found]} {
            return [list none "" $inversions]
        }
        lassign $found kind object
        if {$kind eq "port"} {
            return [list port $object $inversions]
        }
        set inst  [$object getInst]
        set input [pass_input $inst]
        if {$input eq ""} {
            return [list pin $object $inversions]
        }
        if {[inverts $inst]} {
            incr inversions
        }
        set net [$input getNet]
    }
    return [list none "" $inversions]
}

# ============================================================================
# Floorplan
# ============================================================================

check settings/utilization {
    set value [setting utilization]
    list [expr {abs($value - $target_utilization) < 0.005}] "utilization $value (target $target_utilization)"
}

check floorplan/utilization {
    set block [need $floorplan_block floorplan]
    set cells 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[is_standard_cell $master]} {
            set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
        }
    }
    set core [$block getCoreArea]
    set clip [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

    # Macros may be placed only after the floorplan stage
    set layout $block
    foreach inst [macros $block] {
        if {![is_placed $inst]} {
            set layout [need $placed_block placed]
            break
        }
    }
    set keepouts [lmap inst [macros $layout] { keepout $inst }]
    set free [expr {double([$core dx]) * [$core dy] - [union_area $keepouts $clip]}]

    # The outline is fixed by the cell area of RTL freeze, which is judged.
    # Later RTL changes move the present figure, which is only reported.
    set frozen [expr {[setting frozen_cell_area] * double([$block getDefUnits]) ** 2}]
    set value [expr {$frozen / $free}]
    set detail [format "%.3f of %.0f um2 free core at RTL freeze (target %.2f +/- %.2f), %.3f with the present RTL" \
                    $value [expr {$free / [$block getDefUnits] ** 2}] $target_utilization $utilization_tolerance \
                    [expr {$cells / $free}]]
    list [expr {abs($value - $target_utilization) <= $utilization_tolerance}] $detail
}

# ============================================================================
# Macros
# ============================================================================

check settings/macro_halo {
    lassign [setting macro_halo] halo_x halo_y
    list [expr {$halo_x > 0 && $halo_y > 0}] "macro_halo {$halo_x $halo_y} um"
}

# A keep-out is an instance halo of at least the setting, or rows cut
# back from the macro by that much.
check macros/keepout {
    set block [need $placed_block placed]
    lassign [setting macro_halo] halo_x halo_y
    set halo_x [expr {round($halo_x * [$block getDefUnits])}]
    set halo_y [expr {round($halo_y * [$block getDefUnits])}]
    set open {}
    set kinds {}
    foreach inst [macros $block] {
        set halo [$inst getHalo]
        if {$halo ne "NULL" && [$halo xMin] >= $halo_x && [$halo xMax] >= $halo_x && [$halo yMin] >= $halo_y && [$halo yMax] >= $halo_y} {
            lappend kinds halo
            continue
        }
        set rect [keepout $inst]
        set crossing 0
        foreach row [$block getRows] {
            if {[overlaps [$row getBBox] $rect]} {
                set crossing 1
                break
            }
        }
        if {$crossing} {
            lappend open [$inst getName]
        } else {
            lappend kinds "cut rows"
        }
    }
    set kinds [lsort -unique $kinds]
    list [expr {![llength $open]}] "[llength [macros $block]] macros kept out by [join $kinds { and }] [expr {[llength $open] ? "but not $open" : {}}]"
}

check macros/clear {
    set block [need $placed_block placed]
    set keepouts [lmap inst [macros $block] { keepout $inst }]
    set inside {}
    foreach inst [$block getInsts] {
        if {![is_standard_cell [$inst getMaster]]} continue
        foreach rect $keepouts {
            if {[overlaps [$inst getBBox] $rect]} {
                lappend inside [$inst getName]
                break
            }
        }
    }
    list [expr {![llength $inside]}] "[llength $inside] standard cells inside a macro keep-out [lrange $inside 0 2]"
}

check settings/macro_orient {
    set wrong {}
    foreach row [setting macro_rows] {
        if {[dict get $row orient] ne $target_macro_orient || [dict get $row edge] ne "north"} {
            lappend wrong $row
        }
    }
    list [expr {![llength $wrong]}] "macro rows on the north edge in $target_macro_orient: [expr {[llength $wrong] ? $wrong : {all}}]"
}

check macros/orientation {
    set block [need $placed_block placed]
    set wrong {}
    foreach inst [macros $block] {
        if {[$inst getOrient] ne $target_macro_orient || ![is_placed $inst]} {
            lappend wrong "[$inst getName] [$inst getOrient] [$inst getPlacementStatus]"
        }
    }
    list [expr {![llength $wrong]}] "placed in $target_macro_orient: [expr {[llength $wrong] ? [join $wrong {, }] : {all}}]"
}

check macros/pins_south {
    set block [need $placed_block placed]
    set reach [expr {round($target_pin_reach_um * [$block getDefUnits])}]
    set wrong {}
    foreach inst [macros $block] {
        set bottom [[$inst getBBox] yMin]
        set pins 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
            incr pins
            if {[[$iterm getBBox] yMin] - $bottom > $reach} {
                lappend wrong [$inst getName]
                break
            }
        }
        if {!$pins} {
            lappend wrong "[$inst getName] (no pins)"
        }
    }
    list [expr {![llength $wrong]}] "signal pins on the south edge: [expr {[llength $wrong] ? [join $wrong {, }] : {all}}]"
}

check macros/north_row {
    set block [need $placed_block placed]
    set core   [$block getCoreArea]
    set insts  [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} [macros $block]]
    set bottom [[[lindex $insts 0] getBBox] yMin]
    set top    0
    set right  ""
    set faults {}
    foreach inst $insts {
        set box [$inst getBBox]
        if {[$box yMin] != $bottom} {
            lappend faults "[$inst getName] out of the row"
        }
        if {$right ne "" && [$box xMin] < $right} {
            lappend faults "[$inst getName] overlaps its neighbour"
        }
        set right [$box xMax]
        set top   [expr {max($top, [$box yMax])}]
    }

    # The row's halo must reach the core's north edge, inside the die
    set room [expr {round([lindex [setting macro_halo] 1] * [$block getDefUnits])}]
    set gap  [expr {[$core yMax] - $top}]
    if {$gap > $room} {
        lappend faults [format "%.2f um below the north edge" [um $block $gap]]
    }
    if {$top > [[$block getDieArea] yMax]} {
        lappend faults "the row leaves the die"
    }
    list [expr {![llength $faults]}] "[llength $insts] macros in one row, [format %.2f [um $block $gap]] um from the north edge [join $faults {, }]"
}

# ============================================================================
# Pins
# ============================================================================

proc side_of {block bterm} {
    set die [$block getDieArea]
    set box [$bterm getBBox]
    if {[$box xMin] <= [$die xMin]} {
        return west
    } elseif {[$box xMax] >= [$die xMax]} {
        return east
    } elseif {[$box yMax] >= [$die yMax]} {
        return north
    } elseif {[$box yMin] <= [$die yMin]} {
        return south
    }
    return inside
}

proc wanted_side {name} {
    return [expr {[string match $::target_west_pattern $name] ? "west" : "east"}]
}

check settings/pin_sides {
    set wrong {}
    foreach name {ig_data[0] ig_valid ig_ready req_valid gnt_valid dat_data[0] cfg_wdata[0] clk rst_n scan_in[0]} {
        set side ""
        foreach rule [setting pin_sides] {
            if {[string match [dict get $rule pattern] $name]} {
                set side [dict get $rule side]
                break
            }
        }
        if {$side ne [wanted_side $name]} {
            lappend wrong "$name ($side)"
        }
    }
    list [expr {![llength $wrong]}] "$target_west_pattern west, others east: [expr {[llength $wrong] ? [join $wrong {, }] : {as set}}]"
}

check pins/sides {
    set block [need $placed_block placed]
    set wrong {}
    set count 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        incr count
        set name [$bterm getName]
        if {![llength [$bterm getBPins]]} {
            lappend wrong "$name unplaced"
            continue
        }
        set side [side_of $block $bterm]
        if {$side ne [wanted_side $name]} {
            lappend wrong "$name $side"
        }
    }
    list [expr {$count && ![llength $wrong]}] "$count signal pins, [llength $wrong] on the wrong side [lrange $wrong 0 3]"
}

# ============================================================================
# Routing layers and supply pins
# ============================================================================

check settings/route_layer {
    set layer [setting max_route_layer]
    list [expr {$layer eq $target_max_route_layer}] "max_route_layer $layer (target $target_max_route_layer)"
}

check routing/signal_layers {
    set block [need $placed_block placed]
    set tech  [[$block getDataBase] getTech]
    set limit [[$tech findLayer $target_max_route_layer] getRoutingLevel]
    set high {}
    set stored [$block getMaxRoutingLayer]
    if {$stored > 0 && $stored != $limit} {
        lappend high "routing layers end at level $stored"
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > $limit} {
                    lappend high "pin [$bterm getName] on [[$box getTechLayer] getName]"
                }
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        foreach shape [[$net getWire] getShapes] {
            if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $limit} {
                lappend high "net [$net getName]"
                break
            }
        }
    }
    list [expr {![llength $high]}] "signal pins and wires up to $target_max_route_layer [lrange $high 0 3]"
}

check settings/supply_layer {
    set layer [setting supply_pin_layer]
    list [expr {$layer eq $target_supply_layer}] "supply_pin_layer $layer (target $target_supply_layer)"
}

check supply/pins {
    set block [need $placed_block placed]
    set wrong {}
    set found {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} continue
        dict lappend found [$bterm getSigType] [$bterm getName]
        set boxes 0
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                incr boxes
                if {[[$box getTechLayer] getName] ne $target_supply_layer} {
                    lappend wrong "[$bterm getName] on [[$box getTechLayer] getName]"
                }
            }
        }
        if {!$boxes} {
            lappend wrong "[$bterm getName] has no pin shape"
        }
    }
    foreach kind {POWER GROUND} {
        if {![dict exists $found $kind]} {
            lappend wrong "no $kind pin"
        }
    }
    list [expr {![llength $wrong]}] "supply pins [dict values $found] on $target_supply_layer [lrange $wrong 0 3]"
}

check supply/grid_layers {
    set block [need $placed_block placed]
    set tech  [[$block getDataBase] getTech]
    set limit [[$tech findLayer $target_supply_layer] getRoutingLevel]
    set high {}
    set shapes 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                incr shapes
                if {[$box isVia]} continue
                if {[[$box getTechLayer] getRoutingLevel] > $limit} {
                    lappend high [[$box getTechLayer] getName]
                }
            }
        }
    }
    set high [lsort -unique $high]
    list [expr {$shapes && ![llength $high]}] "$shapes grid shapes, none above $target_supply_layer [expr {[llength $high] ? "but on $high" : {}}]"
}

# ============================================================================
# Scan
# ============================================================================

check scan/flops {
    set block [need $placed_block placed]
    set scan  0
    set plain {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[is_scan_flop $master]} {
            incr scan
        } elseif {[is_plain_flop $master]} {
            lappend plain [$inst getName]
        }
    }
    list [expr {$scan && ![llength $plain]}] "$scan scan flops, [llength $plain] plain flops [lrange $plain 0 2]"
}

check settings/scan_chains {
    set count 0
    set clocks {}
    foreach {clock ports} [setting scan_chains] {
        incr count [llength $ports]
        lappend clocks $clock
    }
    list [expr {$count == $target_chains}] "$count chains on $clocks (target $target_chains)"
}

# Each chain is traced back from scan_out[k] to scan_in[k]
set chain_lengths {}
set chain_faults  {}
set chained       {}
check scan/chains {
    set block [need $placed_block placed]
    set outputs [lsort -dictionary [lmap bterm [$block getBTerms] {
        if {![regexp {^scan_out\[\d+\]$} [$bterm getName]]} continue
        set bterm
    }]]
    foreach bterm $outputs {
        regexp {\[(\d+)\]} [$bterm getName] -> index
        set length 0
        set net [$bterm getNet]
        while 1 {
            lassign [source_of $net] kind object
            if {$kind eq "port"} {
                if {$object ne "scan_in\[$index\]"} {
                    lappend chain_faults "chain $index starts at $object"
                }
                break
            }
            if {$kind ne "pin" || ![is_scan_flop [[$object getInst] getMaster]]} {
                lappend chain_faults "chain $index is cut after $length flops"
                break
            }
            set inst [$object getInst]
            if {[dict exists $chained [$inst getName]]} {
                lappend chain_faults "chain $index meets [$inst getName] twice"
                break
            }
            dict set chained [$inst getName] $index
            incr length
            set net [[$inst findITerm SCD] getNet]
        }
        lappend chain_lengths $length
    }
    set scan 0
    foreach inst [$block getInsts] {
        if {[is_scan_flop [$inst getMaster]]} {
            incr scan
        }
    }
    if {[dict size $chained] != $scan} {
        lappend chain_faults "[expr {$scan - [dict size $chained]}] of $scan scan flops on no chain"
    }
    set count [llength $chain_lengths]
    list [expr {$count == $target_chains && ![llength $chain_faults]}] "$count chains of $chain_lengths flops [join [lrange $chain_faults 0 3] {, }]"
}

check scan/balance {
    if {[llength $chain_lengths] != $target_chains || [llength $chain_faults]} {
        error "the chains are not stitched as planned"
    }
    set shortest [tcl::mathfunc::min {*}$chain_lengths]
    set longest  [tcl::mathfunc::max {*}$chain_lengths]
    set limit    [expr {int(floor($shortest * (1 + $chain_spread))) + 1}]
    list [expr {$longest <= $limit}] "longest $longest, shortest $shortest (at most $limit)"
}

check scan/enable {
    set block [need $placed_block placed]
    set loose {}
    set count 0
    foreach inst [$block getInsts] {
        set iterm [$inst findITerm SCE]
        if {$iterm eq "NULL"} continue
        incr count
        lassign [source_of [$iterm getNet]] kind object inversions
        if {$kind ne "port" || $object ne "scan_en" || $inversions % 2} {
            lappend loose [$inst getName]
        }
    }
    list [expr {$count && ![llength $loose]}] "$count scan and clock gate enables, [llength $loose] not driven by scan_en [lrange $loose 0 2]"
}

# ============================================================================
# Spare cells
# ============================================================================

check spares/groups {
    set block [need $placed_block placed]
    set planned 0
    foreach region [setting spare_regions] {
        incr planned [dict get $region groups]
    }
    set groups {}
    set cells  0
    set loose  {}
    foreach inst [$block getInsts] {
        if {![regexp {^spare_(.+)_(\d+)_\w+$} [$inst getName] -> region group]} continue
        dict incr groups ${region}_$group
        incr cells
        if {![is_placed $inst]} {
            lappend loose [$inst getName]
        }
    }
    set full [expr {[dict size $groups] == $planned && $cells == $planned * $target_spare_group_cells}]
    list [expr {$full && ![llength $loose]}] "[dict size $groups] of $planned groups, $cells cells, [llength $loose] unplaced [lrange $loose 0 2]"
}

# ============================================================================
# Result
# ============================================================================

puts "[expr {$checks - $failures}] passed, $failures failed"
if {$failures} {
    exit 1
}
exit 0

# ============================================================================
# floorplan.tcl : scan flops, outline, macros and pins
# ============================================================================

source flow/kit.tcl
source flow/$::env(LEVEL).tcl
set build_dir  $::env(BUILD_DIR)
set report_dir $build_dir/reports

# ----------------------------------------------------------------------------
# Views and netlist
# ----------------------------------------------------------------------------
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lef {
    read_lef $lef
}
read_timing_views
read_verilog $build_dir/1_synth.v
link_design $design
read_constraints
set_session_defaults

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Netlist clean-up
# ----------------------------------------------------------------------------
repair_tie_fanout -separation 2 [get_lib_pins */[lindex $tie_low 0]/[lindex $tie_low 1]]
repair_tie_fanout -separation 2 [get_lib_pins */[lindex $tie_high 0]/[lindex $tie_high 1]]

# Buffers from ABC only slow the paths down before placement.
remove_buffers

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
# Every flop becomes its scan twin here, ahead of the power grid, with SCE on
# scan_en. SCD stays open until the chains are stitched by location after
# global placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![info exists scan_twin($master_name)]} continue
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster $scan_twin($master_name)] $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    incr swapped
}
puts "Scan flops: $swapped"

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Macros of each row in name order, which follows their bank and bit
set rows {}
foreach row $macro_rows {
    set master [$db findMaster [dict get $row master]]
    set members {}
    foreach inst [$block getInsts] {
        if {[$inst getMaster] eq $master} {
            lappend members [$inst getName]
        }
    }
    if {[dict exists $row rank]} {
        set ranked {}
        foreach name $members {
            lappend ranked [list [string map [dict get $row rank] $name] $name]
        }
        set members {}
        foreach item [lsort -dictionary -index 0 $ranked] {
            lappend members [lindex $item 1]
        }
    } else {
        set members [lsort -dictionary $members]
    }
    set along  [expr {[dict get $row edge] eq "north" ? [$master getWidth] : [$master getHeight]}]
    set across [expr {[dict get $row edge] eq "north" ? [$master getHeight] : [$master getWidth]}]
    set count  [llength $members]
    set length [expr {$count * double($along) / $dbu + ($count - 1) * [dict get $row gap]}]
    lappend rows [dict merge $row [dict create members $members \
        length $length depth [expr {double($across) / $dbu}] \
        size [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]]]
}

proc snap {value pitch} {
    return [expr {round(ceil($value / $pitch - 1e-6) * $pitch * 1000) / 1000.0}]
}

if {[info exists utilization]} {
    # Cell area at the starting utilization plus each macro row with its
    # halo, in the plan's aspect, but never narrower than the macro row. A
    # row moves west of its preferred start when the outline is too short.
    set macro_area 0.0
    set min_width 0.0
    foreach row $rows {
        lassign $macro_halo halo_x halo_y
        set macro_area [expr {$macro_area + ([dict get $row length] + 2 * $halo_x) * ([dict get $row depth] + $halo_y)}]
        set min_width [expr {max($min_width, [dict get $row length] + [dict get $row end])}]
    }
    # A frozen outline keeps the cell area of RTL freeze in its derivation
    set outline_area $cell_area
    if {[info exists frozen_cell_area]} {
        set outline_area $frozen_cell_area
    }
    set core_area   [expr {$outline_area / $utilization + $macro_area}]
    set core_width  [expr {max(sqrt($core_area * $aspect), $min_width)}]
    set core_width  [snap $core_width $track_x_pitch]
    set core_height [snap [expr {$core_area / $core_width}] $row_pitch]
    set fitted {}
    foreach row $rows {
        set start [expr {min([dict get $row start], $core_width - [dict get $row length] - [dict get $row end])}]
        lappend fitted [dict replace $row start $start]
    }
    set rows $fitted
} else {
    # Outline of the macro column plus the strip east of it
    set row [lindex $rows 0]
    set core_width  [snap [expr {[dict get $row inset] + [dict get $row depth] + $strip_width}] $track_x_pitch]
    set core_height [snap [expr {[dict get $row start] + [dict get $row length] + [dict get $row end]}] $row_pitch]
}

lassign $core_margins margin_west margin_south margin_east margin_north
set die_width  [expr {$margin_west + $core_width + $margin_east}]
set die_height [expr {$margin_south + $core_height + $margin_north}]
set core_llx   $margin_west
set core_lly   $margin_south
set core_urx   [expr {$core_llx + $core_width}]
set core_ury   [expr {$core_lly + $core_height}]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury] \
    -site $site

set die        [$block getDieArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set core     [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]
set core_width  [expr {$core_urx - $core_llx}]
set core_height [expr {$core_ury - $core_lly}]

# ----------------------------------------------------------------------------
# Routing tracks
# ----------------------------------------------------------------------------
foreach layer $track_layers {
    make_tracks $layer -x_offset 0 -x_pitch $track_x_pitch -y_offset 0 -y_pitch $track_y_pitch
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.00 -x_pitch 4.00 -y_offset 2.00 -y_pitch 4.00

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# A north row runs west to east from its start offset, with the macros flush
# with the north core edge. A west column runs north to south, flush with the
# west core edge.
set placed {}
foreach row $rows {
    lassign [dict get $row size] width height
    set position [dict get $row start]
    foreach name [dict get $row members] {
        if {[dict get $row edge] eq "north"} {
            set x [snap [expr {$core_llx + $position}] $track_x_pitch]
            set y [expr {$core_ury - $height}]
        } else {
            set x [snap [expr {$core_llx + [dict get $row inset]}] $track_x_pitch]
            set y [snap [expr {$core_ury - $position - $height}] $row_pitch]
        }
        place_macro -macro_name $name -location [list $x $y] -orientation [dict get $row orient]
        lappend placed [list $name $x $y [expr {$x + $width}] [expr {$y + $height}]]
        if {[dict get $row edge] eq "north"} {
            set position [expr {$position + $width + [dict get $row gap]}]
        } else {
            set position [expr {$position + $height + [dict get $row gap]}]
        }
    }
}

# No rows under the macros and their halos
lassign $macro_halo halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# A group spans its whole side, or lies beside an instance, beyond it,
# between two instances or within a fraction of the side.
proc pin_range {spec side} {
    global block dbu die_width die_height
    set vertical [expr {$side in {west east}}]
    lassign $spec kind first second
    switch $kind {
        beside {
            set box [[$block findInst $first] getBBox]
            set low  [expr {$vertical ? [$box yMin] : [$box xMin]}]
            set high [expr {$vertical ? [$box yMax] : [$box xMax]}]
        }
        beyond {
            set box [[$block findInst $first] getBBox]
            set low  [expr {$vertical ? [$box yMax] : [$box xMax]}]
            set high [expr {($vertical ? $die_height : $die_width) * $dbu}]
        }
        between {
            set upper [[$block findInst $first] getBBox]
            set lower [[$block findInst $second] getBBox]
            set low  [expr {$vertical ? [$lower yMax] : [$upper xMax]}]
            set high [expr {$vertical ? [$upper yMin] : [$lower xMin]}]
        }
        fraction {
            set length [expr {($vertical ? $die_height : $die_width) * $dbu}]
            set low  [expr {$first * $length}]
            set high [expr {$second * $length}]
        }
    }
    return [format "%.2f-%.2f" [expr {double($low) / $dbu}] [expr {double($high) / $dbu}]]
}

# The first entry that names a port decides its side.
set sides {west left east right north top south bottom}
set assigned {}
foreach entry $pin_sides {
    set names {}
    foreach port [get_ports [dict get $entry pattern]] {
        set name [get_full_name $port]
        if {$name in $assigned} continue
        lappend names $name
        lappend assigned $name
    }
    if {![llength $names]} continue
    set side [dict get $sides [dict get $entry side]]
    set range "*"
    if {[dict exists $entry at]} {
        set range [pin_range [dict get $entry at] [dict get $entry side]]
    }
    set_io_pin_constraint -pin_names $names -region $side:$range
}

# Pins follow a quick placement of the cells that ignores them.
global_placement -skip_io -density $place_density
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -min_distance 0.84

# ----------------------------------------------------------------------------
# Fences
# ----------------------------------------------------------------------------
# Each fence holds the named register bits, with the tie cells that serve
# only them, in a box of the channel between two instances.
foreach fence $fences {
    lassign [dict get $fence between] upper_name lower_name
    set upper [[$block findInst $upper_name] getBBox]
    set lower [[$block findInst $lower_name] getBBox]
    set centre [expr {[dict get $fence at] * $die_width * $dbu}]
    set half   [expr {[dict get $fence width] * $dbu / 2}]
    set region [odb::dbRegion_create $block [dict get $fence name]]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [expr {int($centre - $half)}] [$lower yMax] \
        [expr {int($centre + $half)}] [$upper yMin]
    set group [odb::dbGroup_create $region [dict get $fence name]]

    lassign [dict get $fence bits] low high
    set members 0
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {![string match [dict get $fence pattern] $name]} continue
        if {![regexp {\[(\d+)\][^\[]*$} $name -> bit] || $bit < $low || $bit > $high} continue
        $group addInst $inst
        incr members
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [llength [$net getITerms]] != 2} continue
            set driver [$net getFirstOutput]
            if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] in [list [lindex $tie_high 0] [lindex $tie_low 0]]} {
                $group addInst [$driver getInst]
            }
        }
    }
    puts "Fence [dict get $fence name]: $members registers"
}

# ----------------------------------------------------------------------------
# Stations
# ----------------------------------------------------------------------------
# A station lays the named register bits out in a block of rows at its
# place in the channel between two instances, lowest bit at the south-west
# corner, and holds them (FIRM) through global placement, so that each stage
# of a pipeline stays at its fraction of the width. flow/place.tcl releases
# them for legalization.
proc channel_span {upper_name lower_name} {
    global block
    set upper [[$block findInst $upper_name] getBBox]
    set lower [[$block findInst $lower_name] getBBox]
    return [list [$lower yMax] [$upper yMin] \
        [expr {max([$upper xMin], [$lower xMin])}] [expr {min([$upper xMax], [$lower xMax])}]]
}

set station_boxes {}
if {![info exists stations]} {
    set stations {}
}
foreach station $stations {
    lassign [channel_span {*}[dict get $station between]] channel_y0 channel_y1
    lassign [dict get $station bits] low high
    set members {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {![string match [dict get $station pattern] $name]} continue
        if {![regexp {\[(\d+)\][^\[]*$} $name -> bit] || $bit < $low || $bit > $high} continue
        lappend members [list $bit $inst]
    }
    set members [lsort -integer -index 0 $members]
    if {[llength $members] != $high - $low + 1} {
        error "station [dict get $station name]: [llength $members] registers for bits $low to $high"
    }

    # Rows of the channel that lie clear of the halos, the middle ones first
    set free_rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= $channel_y0 && [$box yMax] <= $channel_y1} {
            lappend free_rows [list [$box yMin] [$row getOrient]]
        }
    }
    set free_rows [lsort -integer -index 0 -unique $free_rows]
    set columns [dict get $station columns]
    set needed  [expr {([llength $members] + $columns - 1) / $columns}]
    if {[llength $free_rows] < $needed} {
        error "station [dict get $station name]: $needed rows needed, [llength $free_rows] in the channel"
    }
    set first_row [expr {([llength $free_rows] - $needed) / 2}]

    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set centre [expr {[dict get $station at] * $die_width * $dbu}]
    set width  [expr {[dict get $station width] * $dbu}]
    set x0     [expr {int($centre - $width / 2)}]
    set pitch  [expr {$width / $columns}]
    foreach member $members {
        lassign $member bit inst
        set index  [expr {$bit - $low}]
        lassign [lindex $free_rows [expr {$first_row + $index / $columns}]] y orient
        set x [expr {$x0 + ($index % $columns) * $pitch}]
        set x [expr {($x / $site_width) * $site_width}]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
    }
    lappend station_boxes [list [dict get $station between] $x0 [expr {$x0 + $width}]]
    puts "Station [dict get $station name]: [llength $members] registers in $needed rows"
}

# ----------------------------------------------------------------------------
# Channel blockages
# ----------------------------------------------------------------------------
# Inside the listed channels a soft placement blockage covers everything but
# the window around each station, so the global placer keeps other logic in
# the strip and the channel's tracks stay free for the buses that run along
# it. The rows stay whole: repair and clock buffers on those buses may still
# be legalized there. The window's margins beside the station are blocked
# outright.
if {![info exists channel_windows]} {
    set channel_windows {}
}
foreach channel $channel_windows {
    lassign [channel_span {*}[dict get $channel between]] y0 y1 x0 x1
    set margin [expr {int([dict get $channel margin] * $dbu)}]
    set windows {}
    foreach box $station_boxes {
        lassign $box between box_x0 box_x1
        if {$between ne [dict get $channel between]} continue
        set window_x0 [expr {$box_x0 - $margin}]
        set window_x1 [expr {$box_x1 + $margin}]
        lappend windows [list $window_x0 $window_x1]

        # Timing-driven placement pulled strip registers into open margins,
        # far from the strip's clock tree, so they take no cell at all.
        odb::dbBlockage_create $block $window_x0 $y0 $box_x0 $y1
        odb::dbBlockage_create $block $box_x1 $y0 $window_x1 $y1
    }
    set start $x0
    set blocked 0
    foreach window [lsort -integer -index 0 $windows] {
        lassign $window window_x0 window_x1
        if {$window_x0 > $start} {
            set blockage [odb::dbBlockage_create $block $start $y0 $window_x0 $y1]
            $blockage setSoft
            incr blocked
        }
        set start [expr {max($start, $window_x1)}]
    }
    if {$x1 > $start} {
        set blockage [odb::dbBlockage_create $block $start $y0 $x1 $y1]
        $blockage setSoft
        incr blocked
    }
    puts "Channel [dict get $channel between]: $blocked soft blockages around [llength $windows] windows"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set macro_area 0.0
foreach macro $placed {
    lassign $macro name x0 y0 x1 y1
    set macro_area [expr {$macro_area + ($x1 - $x0) * ($y1 - $y0)}]
}
set report [open $report_dir/floorplan.txt w]
puts $report [format "%-24s %10.2f x %8.2f um" die $die_width $die_height]
puts $report [format "%-24s %10.2f x %8.2f um at (%.2f, %.2f)" core $core_width $core_height $core_llx $core_lly]
puts $report [format "%-24s %10.0f um2" "cell area" $cell_area]
puts $report [format "%-24s %10.0f um2" "macro area" $macro_area]
puts $report [format "%-24s %10.1f %%" "cells over free core" [expr {100 * $cell_area / ($core_width * $core_height - $macro_area)}]]
puts $report [format "%-24s %10.1f %%" "cells and macros" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "%-24s %10d" "scan flops" $swapped]
foreach macro $placed {
    puts $report [format "%-60s %10.2f %10.2f %10.2f %10.2f" {*}$macro]
}
close $report

write_db $build_dir/2_floorplan.odb

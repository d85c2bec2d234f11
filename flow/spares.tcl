# ============================================================================
# spares.tcl : spare gate groups for metal-only changes
# ============================================================================

# ----------------------------------------------------------------------------
# Group contents
# ----------------------------------------------------------------------------
# Each cell's inputs go to the group's tie-high or tie-low cell. Inputs are
# split so that neither tie cell drives more than the kit's fanout of 8.
set spare_group {
    inv0   sg13g2_inv_1      low
    inv1   sg13g2_inv_1      low
    inv2   sg13g2_inv_2      low
    nand0  sg13g2_nand2_1    high
    nand1  sg13g2_nand2_1    high
    nor0   sg13g2_nor2_1     low
    nor1   sg13g2_nor2_1     low
    mux0   sg13g2_mux2_1     high
    flop0  sg13g2_sdfrbpq_1  low
}

# The flop is clocked from the clock port and takes the scan enable, so the
# tree balances it and the place stage's scan stitching puts it on a chain
# like any other register. Its reset is held off. It stays free of dont_touch, which stops
# the tree builder (ODB-0370).
set spare_flop_pins [dict create \
    CLK     [[$block findBTerm $clock_port] getNet] \
    SCE     [[$block findBTerm scan_en] getNet] \
    RESET_B high]

set tie_cells [dict create high $tie_high low $tie_low]

# ----------------------------------------------------------------------------
# Groups by region
# ----------------------------------------------------------------------------
# A region's groups stand at evenly spaced instances of its unit, taken in
# order along the unit's longer side, and are legalized among them. Only
# registers keep their unit's name after synthesis.
set db          [ord::get_db]
set spare_count 0
set spare_area  0
set spare_report [open $report_dir/spares.txt w]
set held        {}

foreach region $spare_regions {
    set region_name [dict get $region name]
    set prefix      "[dict get $region prefix]."
    set groups      [dict get $region groups]

    set members {}
    foreach inst [$block getInsts] {
        if {[string first $prefix [string map {\\ {}} [$inst getName]]] == 0} {
            lappend members [list $inst {*}[$inst getLocation]]
        }
    }
    if {![llength $members]} {
        error "spare region $region_name matches no instance"
    }
    set xs [lmap member $members { lindex $member 1 }]
    set ys [lmap member $members { lindex $member 2 }]
    set x_span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set y_span [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set members [lsort -integer -index [expr {$x_span >= $y_span ? 1 : 2}] $members]

    for {set group 0} {$group < $groups} {incr group} {
        set anchor [lindex $members [expr {int(($group + 0.5) * [llength $members] / $groups)}]]
        lassign $anchor -> x y
        set base spare_${region_name}_${group}

        # Tie cells
        set nets  {}
        set cells {}
        foreach level {high low} {
            lassign [dict get $tie_cells $level] master_name pin
            set tie [odb::dbInst_create $block [$db findMaster $master_name] ${base}_tie$level]
            set net [odb::dbNet_create $block ${base}_$level]
            [$tie findITerm $pin] connect $net
            lappend held $tie
            dict set nets $level $net
            lappend cells $tie
        }

        # Gates and flop
        foreach {cell_name master_name level} $spare_group {
            set inst [odb::dbInst_create $block [$db findMaster $master_name] ${base}_$cell_name]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SCD"} continue
                set target [dict get $nets $level]
                if {[dict exists $spare_flop_pins $pin]} {
                    set target [dict get $spare_flop_pins $pin]
                    if {$target in {high low}} {
                        set target [dict get $nets $target]
                    }
                }
                $iterm connect $target
            }
            if {[$inst findITerm SCD] eq "NULL"} {
                lappend held $inst
            }
            lappend cells $inst
        }
        lappend held {*}[dict values $nets]

        # Row of cells from the anchor, legalized with the rest
        set offset 0
        foreach inst $cells {
            $inst setLocation [expr {$x + $offset}] $y
            $inst setPlacementStatus PLACED
            set master [$inst getMaster]
            incr offset [$master getWidth]
            incr spare_count
            set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
        puts $spare_report [format "%-28s %3d cells  at %8.2f %8.2f um" $base [llength $cells] \
            [expr {double($x - [[$block getCoreArea] xMin]) / $dbu}] [expr {double($y - [[$block getCoreArea] yMin]) / $dbu}]]
    }
}
puts $spare_report [format "%d spare cells, %.1f um2" $spare_count $spare_area]

# Dont_touch cells are skipped by global_connect, so supplies come first.
global_connect
foreach object $held {
    $object setDoNotTouch 1
}

close $spare_report
puts [format "Spare cells: %d in %d regions, %.1f um2" $spare_count [llength $spare_regions] $spare_area]

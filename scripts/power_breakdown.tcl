# ============================================================================
# power_breakdown.tcl : workload power of one level by group and unit
# ============================================================================

set root [file dirname [file dirname [file normalize [info script]]]]
cd $root

proc stop {message} {
    puts "power_breakdown: ERROR $message"
    exit 2
}

# ============================================================================
# Inputs
# ============================================================================

set odb_file    $::env(POWER_ODB)
set spef_file   $::env(POWER_SPEF)
set activity    $::env(POWER_ACTIVITY)
set view_lib    $::env(POWER_VIEW)
set report_dir  $::env(POWER_REPORTS)
set cell_lib    $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set sram_lib    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
set macro_libs  [concat [list $sram_lib] $view_lib]
foreach input [concat [list $odb_file $spef_file $activity $cell_lib] $macro_libs] {
    if {![file readable $input]} {
        stop "$input is missing"
    }
}

# Outside drivers and loads of every port, as in the sign-off configuration
set port_driver  sg13g2_buf_4
set port_load_pf 0.020

# Limits, as fractions: pins without workload activity or drivers without
# parasitics, and the distance from a reference figure
set unannotated_limit   0.01
set reference_tolerance 0.005

# ============================================================================
# Timing views
# ============================================================================
# The power engine takes an output whose arcs start at a clock edge, on a
# cell with no register function, for a register output. With no clock
# defined it then replaces the workload activity on that output's fanout by
# an unknown one, which counts as zero, as far as the next registers. The
# copies below declare the macros' clock-to-output arcs combinational, so the
# annotated activity stands.
file mkdir $report_dir/views
read_liberty $cell_lib
foreach lib $macro_libs {
    set channel [open $lib]
    set content [read $channel]
    close $channel
    regsub -all {timing_type\s*:\s*rising_edge\s*;} $content {timing_type : combinational ;} content
    set copy $report_dir/views/[file tail $lib]
    set channel [open $copy w]
    puts -nonewline $channel $content
    close $channel
    read_liberty $copy
}

set channel [open $cell_lib]
set header [read $channel 20000]
close $channel
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $header -> supply_voltage]} {
    stop "$cell_lib gives no nominal voltage"
}

# ============================================================================
# Design, parasitics and activity
# ============================================================================

read_db $odb_file
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set top   [$block getName]

if {[catch {read_spef $spef_file} message]} {
    stop "$spef_file was not read: $message"
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
    stop "$spef_file: no parasitic annotation report"
}

# Open outputs (spare cells, an SRAM's unused read port) drive no load
set unannotated_drivers 0
set names [lrange [split [lindex [regexp -inline {unannotated drivers\.\n(.*?)(?:\nFound|$)} $annotation] 1] \n] 0 end]
set names [lsearch -all -inline -not -exact [lmap name $names {string trim $name}] ""]
if {[llength $names] != $listed} {
    stop "$spef_file: the annotation report lists [llength $names] of its $listed unannotated drivers"
}
foreach name $names {
    set pin [sta::find_pin $name]
    if {$pin ne "NULL"} {
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net] || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} continue
    }
    incr unannotated_drivers
}
set drivers [llength [get_pins -hierarchical * -filter "direction == output"]]
if {$unannotated_drivers > $unannotated_limit * $drivers} {
    stop "$spef_file leaves $unannotated_drivers of $drivers drivers without parasitics"
}

set_cmd_units -time ns -capacitance pF -resistance kOhm
foreach port [get_ports *] {
    switch [get_property $port direction] {
        input  { set_driving_cell -lib_cell $port_driver -pin X -input_transition_rise 0 -input_transition_fall 0 $port }
        output { set_load -pin_load $port_load_pf $port }
    }
}

# The activity file fills an array in its own namespace, then sets every pin.
namespace eval ::so {}
if {[catch {source $activity} message]} {
    stop "$activity was not read: $message"
}

set pins 0
set unannotated 0
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} continue
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        incr pins
        if {[lindex [get_property $pin activity] 2] ne "user"} {
            incr unannotated
        }
    }
}
if {$pins == 0 || $unannotated > $unannotated_limit * $pins} {
    stop "$unannotated of $pins pins have no workload activity from $activity"
}

# ============================================================================
# Instance power
# ============================================================================

set scene [sta::cmd_scene]
set registers {}
foreach inst [all_registers -cells] {
    dict set registers [sta::sta_to_db_inst $inst] 1
}
set power {}
foreach inst [sta::network_leaf_instances] {
    dict set power [sta::sta_to_db_inst $inst] [lrange [sta::instance_power $inst $scene] 0 2]
}

# ============================================================================
# Clock network
# ============================================================================
# Every cell on a clock port's fanout ahead of the registers and macros.
# Cells after a trunk buffer (clktrunk_*) form the snapshot trunks.
proc is_sink {inst} {
    global registers
    set master [$inst getMaster]
    return [expr {[dict exists $registers $inst] || [$master isBlock] || [$master getType] eq "CORE_ANTENNACELL"}]
}

set clock_cells {}
set pending {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT" && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        lappend pending $net 0
    }
}
if {![llength $pending]} {
    stop "$odb_file has no clock port"
}
while {[llength $pending]} {
    set pending [lassign $pending net trunk]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $clock_cells $inst] || [is_sink $inst]} continue
        set inst_trunk [expr {$trunk || [string match clktrunk_* [$inst getName]]}]
        dict set clock_cells $inst $inst_trunk
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet] $inst_trunk
            }
        }
    }
}

# ============================================================================
# Groups
# ============================================================================

proc plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

set groups {
    clock_tree  "clock tree buffers"
    clock_gate  "clock gates"
    clock_pins  "register clock pins"
    register    "registers"
    logic       "combinational logic"
    hold        "hold and delay cells"
    physical    "fill, decap and antenna"
    macro       "SRAM macros"
    partition   "partitions"
}
set group_of {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[dict exists $clock_cells $inst]} {
        set group [expr {[string match *lgcp* $master_name] ? "clock_gate" : "clock_tree"}]
    } elseif {[dict exists $registers $inst]} {
        set group register
    } elseif {[$master isBlock]} {
        set group [expr {[string match RM_* $master_name] ? "macro" : "partition"}]
    } elseif {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} {
        set group physical
    } elseif {[string match sg13g2_dlygate* $master_name] || [string match hold* [plain_name $inst]]} {
        set group hold
    } else {
        set group logic
    }
    dict set group_of $inst $group
}

# The partitions' timing view carries no power. The sign-off command adds
# each partition's figure from the partition's own run.
dict for {inst group} $group_of {
    if {$group eq "partition"} {
        dict set power $inst {0.0 0.0 0.0}
    }
}

# ============================================================================
# Register clock pins
# ============================================================================
# The engine gives a net's switching power, 0.5 C V^2 times the transition
# density, to the cell that drives it. The share of the register clock pins
# on each leaf net, their Liberty capacitance times V^2 times the clock
# frequency (half the density), is moved from the driver to its own row.
set clock_pin_share {}
set clock_pin_count 0
foreach pin [all_registers -clock_pins] {
    set net [$pin net]
    if {$net eq "NULL"} continue
    set lib_pin [get_lib_pins [get_property [$pin instance] ref_name]/[get_property $pin lib_pin_name]]
    set capacitance [expr {[get_property $lib_pin capacitance] * 1e-12}]
    set density [lindex [get_property $pin activity] 0]
    set share [expr {0.5 * $capacitance * $supply_voltage * $supply_voltage * $density}]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set inst [sta::sta_to_db_inst [$driver instance]]
        if {![dict exists $clock_pin_share $inst]} {
            dict set clock_pin_share $inst 0.0
        }
        dict set clock_pin_share $inst [expr {[dict get $clock_pin_share $inst] + $share}]
    }
    incr clock_pin_count
}
set overdrawn 0
dict for {inst share} $clock_pin_share {
    if {$share > [lindex [dict get $power $inst] 1] * 1.001} {
        incr overdrawn
    }
}
if {$overdrawn} {
    stop "the register clock pins take more than the switching power of $overdrawn drivers"
}

# ============================================================================
# Units
# ============================================================================
# A cell's unit is the first part of its hierarchical name. A cell with a
# flat name (_12345_, place*, hold*) takes the unit of the nearest register,
# clock gate or macro in its fanout, found breadth first, or else in its
# fanin. The walks pass through named logic and stop at the clock network.
set unit_of {}
set seeds {}
dict for {inst group} $group_of {
    set name [plain_name $inst]
    if {$group eq "clock_tree"} {
        dict set unit_of $inst [expr {[dict get $clock_cells $inst] ? "clock trunks" : "clock tree"}]
    } elseif {$group eq "physical"} {
        dict set unit_of $inst "fill, decap and antenna"
    } elseif {[regexp {^([^.]+)\.} $name -> unit]} {
        dict set unit_of $inst $unit
    } elseif {$group eq "partition"} {
        dict set unit_of $inst $name
    } elseif {$group in {register clock_gate macro}} {
        dict set unit_of $inst $top
    }
    if {$group in {register clock_gate macro partition}} {
        lappend seeds $inst [dict get $unit_of $inst]
    }
}

proc is_stop {inst} {
    global group_of
    return [expr {[dict get $group_of $inst] in {register clock_gate macro partition clock_tree}}]
}

proc walk {frontier direction} {
    global unit_of
    set visited {}
    while {[llength $frontier]} {
        set next {}
        foreach {inst unit} $frontier {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                if {$direction eq "fanin"} {
                    if {![$iterm isInputSignal]} continue
                    set driver [$net getFirstOutput]
                    set neighbours [expr {$driver eq "NULL" ? {} : [list [$driver getInst]]}]
                } else {
                    if {![$iterm isOutputSignal]} continue
                    set neighbours {}
                    foreach load [$net getITerms] {
                        if {[$load isInputSignal]} {
                            lappend neighbours [$load getInst]
                        }
                    }
                }
                foreach neighbour $neighbours {
                    if {[dict exists $visited $neighbour] || [is_stop $neighbour]} continue
                    dict set visited $neighbour 1
                    if {![dict exists $unit_of $neighbour]} {
                        dict set unit_of $neighbour $unit
                    }
                    lappend next $neighbour $unit
                }
            }
        }
        set frontier $next
    }
}

# Walking back from the registers reaches each flat cell from the nearest
# register in its fanout.
walk $seeds fanin
walk $seeds fanout
dict for {inst group} $group_of {
    if {![dict exists $unit_of $inst]} {
        dict set unit_of $inst "no register reached"
    }
}

# ============================================================================
# Sums
# ============================================================================

proc add {table_name key cells area values} {
    upvar #0 $table_name table
    if {![dict exists $table $key]} {
        dict set table $key {0 0.0 0.0 0.0 0.0}
    }
    lassign [dict get $table $key] old_cells old_area internal switching leakage
    lassign $values add_internal add_switching add_leakage
    dict set table $key [list [expr {$old_cells + $cells}] [expr {$old_area + $area}] \
        [expr {$internal + $add_internal}] [expr {$switching + $add_switching}] [expr {$leakage + $add_leakage}]]
}

set by_group {}
set by_unit {}
set masters {}
foreach {key label} $groups {
    add by_group $key 0 0 {0 0 0}
}
dict for {inst group} $group_of {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set values [expr {[dict exists $power $inst] ? [dict get $power $inst] : {0 0 0}}]
    add by_unit [dict get $unit_of $inst] 1 $area $values
    if {[dict exists $clock_pin_share $inst]} {
        set share [dict get $clock_pin_share $inst]
        lset values 1 [expr {[lindex $values 1] - $share}]
        add by_group clock_pins 0 0 [list 0 $share 0]
    }
    add by_group $group 1 $area $values
    add masters [list $group [$master getName]] 1 $area {0 0 0}
}
add by_group clock_pins $clock_pin_count 0 {0 0 0}

set sums {0.0 0.0 0.0}
dict for {key row} $by_group {
    foreach index {0 1 2} {
        lset sums $index [expr {[lindex $sums $index] + [lindex $row [expr {$index + 2}]]}]
    }
}
set total [tcl::mathop::+ {*}$sums]
set partitions [lindex [dict get $by_group partition] 0]

# ============================================================================
# Tables
# ============================================================================

set text [open $report_dir/power.txt w]
set csv  [open $report_dir/power.csv w]
puts $csv "table,row,cells,area_um2,internal_mw,switching_mw,leakage_mw,total_mw,share_pct"

# Figures below 0.05 uW print as zero, without the sign of a rounding error.
proc milliwatts {watts} {
    return [expr {abs($watts) < 5e-8 ? 0.0 : $watts * 1e3}]
}

proc power_row {table label row} {
    global text csv total
    lassign $row cells area internal switching leakage
    set sum [expr {$internal + $switching + $leakage}]
    set share [expr {$total > 0 ? 100.0 * $sum / $total : 0.0}]
    puts $text [format "%-26s %7d %10.4f %10.4f %10.4f %10.4f %7.2f" $label $cells \
        [milliwatts $internal] [milliwatts $switching] [milliwatts $leakage] [milliwatts $sum] $share]
    puts $csv [format "%s,\"%s\",%d,%.2f,%.6f,%.6f,%.6f,%.6f,%.3f" $table $label $cells $area \
        [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$sum * 1e3}] $share]
}

proc power_header {title} {
    global text
    puts $text ""
    puts $text [format "%-26s %7s %10s %10s %10s %10s %7s" $title cells internal switching leakage total share]
    puts $text [format "%-26s %7s %10s %10s %10s %10s %7s" "" "" mW mW mW mW %]
}

puts $text "Power of $top on the workload, typical corner ($supply_voltage V, 25 C)"
puts $text "Database   $odb_file"
puts $text "Parasitics $spef_file ([expr {$drivers - $unannotated_drivers}] of $drivers drivers annotated)"
puts $text "Activity   $activity ([expr {$pins - $unannotated}] of $pins pins annotated)"

# By group
power_header "By group"
foreach {key label} $groups {
    if {$key eq "partition" && !$partitions} continue
    if {$key eq "macro" && ![lindex [dict get $by_group macro] 0]} continue
    power_row group $label [dict get $by_group $key]
}
power_row group total [list [expr {[dict size $group_of] - $partitions}] 0 {*}$sums]
puts $text ""
puts $text "The register clock pins row counts pins. Its switching power, pin capacitance times V^2 times"
puts $text "the clock frequency, is taken out of the clock tree buffers and clock gates that drive them."
if {$partitions} {
    puts $text "The partitions have no power in their timing view. Sign-off adds each partition's own figure."
}

# By unit
power_header "By unit"
foreach unit [lsort -dictionary [dict keys $by_unit]] {
    power_row unit $unit [dict get $by_unit $unit]
}
puts $text ""
puts $text "Units hold whole cells, so the clock tree rows include the register clock pins' share."
if {$partitions} {
    puts $text "A partition's row holds only the top cells that serve it, such as port buffers and ties."
}

# Cell counts
# Antenna diodes count as standard cells, as in the sign-off's placed cells
# and cell area.
puts $text ""
puts $text [format "%-26s %-32s %7s %12s" "Cell counts" master cells "area um2"]
set count_rows {
    clock_tree "clock tree buffers"
    clock_gate "clock gates"
    register   "registers"
    hold       "hold and delay cells"
    macro      "SRAM macros"
    partition  "partitions"
    physical   "fill, decap and antenna"
}
set placed_cells 0
set placed_area 0.0
dict for {pair row} $masters {
    lassign $pair group master
    if {$group in {macro partition} || [[$db findMaster $master] getType] eq "CORE_SPACER"} continue
    incr placed_cells [lindex $row 0]
    set placed_area [expr {$placed_area + [lindex $row 1]}]
}
puts $text [format "%-26s %-32s %7d %12.1f" "standard cells" "all but fill and decap" $placed_cells $placed_area]
puts $csv [format "count,\"standard cells but fill and decap\",%d,%.2f,,,,," $placed_cells $placed_area]
foreach {key label} $count_rows {
    foreach entry [lsort -dictionary -index 0 [lmap {pair row} $masters {list $pair $row}]] {
        lassign $entry pair row
        lassign $pair group master
        if {$group ne $key} continue
        puts $text [format "%-26s %-32s %7d %12.1f" $label $master [lindex $row 0] [lindex $row 1]]
        puts $csv [format "count,\"%s %s\",%d,%.2f,,,,," $label $master [lindex $row 0] [lindex $row 1]]
    }
}

# ============================================================================
# Reference
# ============================================================================

set total_mw [expr {$total * 1e3}]
puts $text ""
puts $text [format "%-50s %10.4f mW" "total of this level's cells" $total_mw]
set compared $total_mw
if {$partitions && $::env(POWER_PARTITION_MW) ne ""} {
    set compared [expr {$total_mw + $partitions * $::env(POWER_PARTITION_MW)}]
    puts $text [format "%-50s %10.4f mW" "with $partitions partitions at $::env(POWER_PARTITION_MW) mW each" $compared]
}
set failure ""
if {$::env(POWER_REFERENCE_MW) ne ""} {
    set reference $::env(POWER_REFERENCE_MW)
    set difference [expr {($compared - $reference) / $reference}]
    puts $text [format "%-50s %10.4f mW, %+.3f %%" "reference" $reference [expr {100 * $difference}]]
    if {abs($difference) > $reference_tolerance} {
        set failure [format "total %.4f mW differs from the reference %.4f mW by %+.2f %%" $compared $reference [expr {100 * $difference}]]
    }
}
close $text
close $csv
if {$failure ne ""} {
    stop $failure
}
puts "power_breakdown: $top done"

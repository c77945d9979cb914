# Placement of balonne_llr: timing-driven global placement, scan stitching,
# repair, detailed placement, and timing at the slow corner on ideal clocks.

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/scan.tcl

read_db $build/floorplan.odb
read_constraints $::env(SDC)
source $platform/setRC.tcl
set block [ord::get_db_block]

# Middle band
# The band between the macro rows is the only place below M5 where wires
# can run east to west past the macros, and the receive path crosses it
# with wide buses. Filled like the rest of the core, its M2 overflowed at
# the macro row edges. A partial blockage holds the band to 45% during
# global placement. It is removed before legalization, which would take it
# as a blockage over the tap cells.
set dbu [$block getDbUnitsPerMicron]
set rows {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
}
set row_bottoms [lsort -integer [dict keys $rows]]
set south_row [dict get $rows [lindex $row_bottoms 0]]
set band [list \
    [expr {[tcl::mathfunc::min {*}[lmap macro $south_row {lindex $macro 0}]] / double($dbu)}] \
    [expr {[tcl::mathfunc::max {*}[lmap macro $south_row {lindex $macro 2}]] / double($dbu)}] \
    [expr {[tcl::mathfunc::max {*}[lmap macro $south_row {lindex $macro 1}]] / double($dbu)}] \
    [expr {[lindex $row_bottoms end] / double($dbu)}]]
set band_blockage [create_blockage -region $band -max_density 45]

# Global placement
# The placer closes every region to all other cells, so the region guides of
# the floorplan act as soft guides here: the regions are taken apart before
# placement, a rough first placement runs without them, each guided register
# is then pulled into its region's box, and the timing-driven placement goes
# on from there.
set density 0.58
set guides {}
set port_guides {}
foreach group [$block getGroups] {
    set box [lindex [[$group getRegion] getBoundaries] 0]
    set members [$group getInsts]
    set guide [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [lmap inst $members { $inst getName }]]
    lappend guides {*}$guide
    if {[$group getName] in {delivery pcs_transmit}} {
        lappend port_guides {*}$guide
    }
    foreach inst $members {
        $group removeInst $inst
    }
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

global_placement -density $density -overflow 0.3 -random_seed 1

# Port buffers
# Every port gets a buffer of its own, so that the outside sees one pin load
# and the block one driver. Ports held by case analysis are skipped here and
# buffered after repair.
buffer_ports -inputs -outputs -buffer_cell BUFx4f_ASAP7_75t_L
# Guides name their cells, since the placer may remove some of them
proc pull_into_guides {block guides} {
    foreach {box names} $guides {
        lassign $box x1 y1 x2 y2
        foreach name $names {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} continue
            lassign [$inst getLocation] x y
            set x [expr {min(max($x, $x1), $x2 - [[$inst getMaster] getWidth])}]
            set y [expr {min(max($y, $y1), $y2 - [[$inst getMaster] getHeight])}]
            $inst setLocation $x $y
        }
    }
}
pull_into_guides $block $guides
global_placement -timing_driven -incremental -density $density -random_seed 1

# The timing-driven placement drew the MAC receive output registers towards
# the group buffer's read data, up to 150 um east of their pins, and their
# port nets crowded M2 in the band between the macro rows. The port guides
# are applied once more, and legalization seats their cells.
pull_into_guides $block $port_guides
odb::dbBlockage_destroy $band_blockage

# Scan chains by place
scan_stitch_chains $block $reports/scan_chains.tsv

# Repair
# scan_en is held by case analysis, so it is named for buffering (it reaches
# every scan flop). Its tree is built with 15% of the slew limit in hand,
# since routing added up to 10% to its leaves' slew in the first layout.
estimate_parasitics -placement
repair_design -case_ports -slew_margin 15
foreach port {scan_en scan_mode} {
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [[[$block findBTerm $port] getNet] getName] \
        -buffer_name ${port}_input -net_name ${port}_buffered
}

source $::env(FLOW_DIR)/test_trees.tcl
strengthen_test_trees $block
detailed_placement
improve_placement

# Setup repair on ideal clocks. Pins are not swapped, so the logic keeps the
# form that synthesis gave it.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose
global_connect

# Checks
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Every endpoint is timed, every register clocked, and no loop is cut
estimate_parasitics -placement
check_setup -verbose > $reports/place_check_setup.txt
with_output_to_variable gaps {
    check_setup -unconstrained_endpoints -no_clock -loops -generated_clocks -verbose
}
if {[string length [string trim $gaps]]} {
    puts $gaps
    error "timing constraints leave gaps"
}

# Timing
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $reports/place_setup.txt
report_checks -path_delay max -format end -group_path_count 100 -slack_max 120 -digits 1 > $reports/place_near.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.txt
report_wns -digits 1 > $reports/place_wns.txt
report_tns -digits 1 > $reports/place_tns.txt
report_design_area > $reports/place_area.txt

# Threshold mix
set cells 0
set fast 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr fast
    }
}
set mix [open $reports/place_vt.txt w]
puts $mix "cells $cells"
puts $mix "slvt $fast"
puts $mix [format "slvt_share %.3f" [expr {double($fast) / $cells}]]
close $mix

write_db $build/place.odb
write_def $build/place.def
write_verilog $build/place.v

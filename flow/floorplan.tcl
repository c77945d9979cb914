# Floorplan of balonne_llr: outline, macro rows, rows and taps, pins, power
# grid, region guides and scan flops.

source $::env(FLOW_DIR)/libraries.tcl

read_verilog $::env(NETLIST)
link_design balonne_llr
read_constraints $::env(SDC)
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Cells by unit, from the first part of each name. Registers keep their
# unit's path in the flat netlist; the other cells count under top.
set units {}
foreach inst [$block getInsts] {
    set unit [lindex [split [$inst getName] .] 0]
    if {[llength [split [$inst getName] .]] == 1} {
        set unit top
    }
    dict incr units $unit
}
set counts [open $reports/cells_by_unit.txt w]
dict for {unit count} $units {
    puts $counts "$unit\t$count"
}
close $counts

# Outline
# The outline was fixed at RTL freeze from that day's synthesized area at 53%
# starting utilization and 1.3:1 (specification, section Size and outline).
# It stays at those figures whatever the netlist in hand gives. The margin is a
# multiple of the row height, the site width and the M4 and M5 pitches, so that
# rows, tracks and macro pins line up from the die's corner.
set margin 2.16
set site_width 0.054
set row_height 0.27
set sites 5115
set rows 783
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "starting utilization %.2f%% inside the fixed outline (cells %.1f um2, macros %.1f um2)" \
    [expr {100.0 * $utilization}] $cell_area $macro_area]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Macro rows
# Replay buffer against the north core edge, group buffer against the south
# edge. Bank 0 stands west and bank 1 east in both rows: replay bank 1 feeds
# the PCS output at the east edge, group bank 0 the MAC receive output at the
# west edge. The two macros of a bank face each other across their pin
# channel, the west one mirrored (MY) so that its pins on the left edge come
# to the channel side.
set channel 22.0
set bank_gap 20.0
set macro_pitch 0.048
set macro_width 33.25
set macro_height 84.0
set row_width [expr {4 * $macro_width + 2 * $channel + $bank_gap}]
set row_left [expr {$margin + round(($core_width - $row_width) / 2.0 / $site_width) * $site_width}]
set core_top [expr {$margin + $core_height}]
set north_y [expr {floor(($core_top - $macro_height) / $macro_pitch) * $macro_pitch}]
set south_y $margin

# The two macros of a bank share their address; where the RTL gives each its
# own address register, banks are taken in name order.
proc macro_banks {block unit} {
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "${unit}*" [$inst getName]]} {
            lappend macros [$inst getName]
        }
    }
    set macros [lsort -dictionary $macros]
    if {[llength $macros] != 4} {
        error "found [llength $macros] macros under $unit, not 4"
    }
    set by_address {}
    foreach name $macros {
        set net [[[$block findInst $name] findITerm {addr_in[0]}] getNet]
        dict lappend by_address [expr {$net eq "NULL" ? $name : [$net getName]}] $name
    }
    if {[dict size $by_address] == 2} {
        set banks [lsort -dictionary -index 0 [dict values $by_address]]
    } else {
        set banks [list [lrange $macros 0 1] [lrange $macros 2 3]]
    }
    return $banks
}

set macro_places {}
foreach {unit y} [list u_replay_buffer $north_y u_group_buffer $south_y] {
    set x $row_left
    foreach bank [macro_banks $block $unit] {
        lassign $bank west east
        place_macro -macro_name $west -location [list $x $y] -orientation MY
        set x [expr {$x + $macro_width + $channel}]
        place_macro -macro_name $east -location [list $x $y] -orientation R0
        set x [expr {$x + $macro_width + $bank_gap}]
        lappend macro_places $west MY $east R0
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# Channel mouths
# The placer filled the foot of each channel between the south macros, and
# the head of each between the north ones, with bank logic whose nets then
# ran along the die edge under the macro rows and overflowed there. Soft
# blockages over the first 20 um of every channel keep the logic further in.
set mouth 20
foreach y [list $south_y $north_y] {
    set edges {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {abs([$box yMin] - round($y * $dbu)) > 1} continue
        lappend edges [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
    set edges [lsort -integer -index 0 $edges]
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
        set x1 [lindex $left 1]
        set x2 [lindex $right 0]
        if {$y == $south_y} {
            set y1 [lindex $left 2]
            set y2 [expr {$y1 + round($mouth * $dbu)}]
        } else {
            set y2 [lindex $left 3]
            set y1 [expr {$y2 - round($mouth * $dbu)}]
        }
        set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
        $blockage setSoft
    }
}

# Rows, halos and taps
# A halo of 2 um keeps rows off every macro edge; the pin channels keep
# 18 um of rows for the bank logic.
set halo 2.0
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo

# Routing layers
# Signals stay on M2 to M7; M8 and M9 carry the power mesh alone.
set signal_layers M2-M7
set_routing_layers -signal $signal_layers -clock M4-M7

source $::env(FLOW_DIR)/pins.tcl
source $::env(FLOW_DIR)/scan.tcl
scan_swap_flops $block
source $::env(FLOW_DIR)/pdn.tcl
source $::env(FLOW_DIR)/regions.tcl

# Checks
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}
set unplaced {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        if {[$box xMin] < $margin * $dbu || [$box yMin] < $margin * $dbu
            || [$box xMax] > ($margin + $core_width) * $dbu || [$box yMax] > ($margin + $core_height) * $dbu} {
            lappend unplaced [$inst getName]
        }
    }
}
if {[llength $unplaced]} {
    error "macros outside the core: $unplaced"
}

# Figures for the floorplan check
set figures [open $reports/floorplan.json w]
puts $figures "\{"
puts $figures "  \"cell_area_um2\": $cell_area,"
puts $figures "  \"macro_area_um2\": $macro_area,"
puts $figures "  \"utilization\": $utilization,"
puts $figures "  \"aspect\": [expr {$die_width / $die_height}],"
puts $figures "  \"die_width_um\": $die_width,"
puts $figures "  \"die_height_um\": $die_height,"
puts $figures "  \"core_width_um\": $core_width,"
puts $figures "  \"core_height_um\": $core_height,"
puts $figures "  \"halo_um\": $halo,"
puts $figures "  \"channel_um\": $channel,"
puts $figures "  \"bank_gap_um\": $bank_gap,"
puts $figures "  \"signal_layers\": \"$signal_layers\","
puts $figures "  \"pin_layers\": \"$pin_layers\","
puts $figures "  \"macros\": \{"
set entries {}
foreach {name orient} $macro_places {
    lappend entries "    \"$name\": \"$orient\""
}
puts $figures [join $entries ",\n"]
puts $figures "  \}"
puts $figures "\}"
close $figures

report_design_area
write_db $build/floorplan.odb
write_def $build/floorplan.def
write_verilog $build/floorplan.v

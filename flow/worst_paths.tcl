# Worst setup paths of clk_port at SS on the signed-off layout, each with its class.

set platform $::env(PLATFORM_DIR)
set spef $::env(PATHS_SPEF)
set sdc $::env(FUNC_SDC)
set layout $::env(PATHS_DEF)
set output $::env(PATHS_REPORT)
set count $::env(PATHS_COUNT)

foreach file [list $layout $spef $sdc] {
    if {![file exists $file]} {
        error "worst paths: no file $file"
    }
}
set_thread_count $::env(THREADS)

# Kit views at SS
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x256.lef
foreach vt {L SL} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz]
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
read_def $layout
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Parasitics before and after the constraints, as the port timing report
# reads them
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
read_spef $spef
set_propagated_clock [get_clocks {clk_port hclk}]

# Macro rows
set macro_rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    lappend macro_rows [list [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
set macro_rows [lsort -unique $macro_rows]
if {![llength $macro_rows]} {
    error "worst paths: the layout holds no macro"
}

proc pin_location {pin} {
    global block dbu
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
        set bterm [$block findBTerm $name]
        set box [[lindex [$bterm getBPins] 0] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
        error "worst paths: no pin $name in the layout"
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# A hop whose ends lie on both sides of a macro row, or that passes over
# it, crosses the row.
proc crosses_row {y0 y1} {
    global macro_rows
    set low [expr {min($y0, $y1)}]
    set high [expr {max($y0, $y1)}]
    foreach row $macro_rows {
        lassign $row bottom top
        if {$low < $bottom && $high > $top} {
            return 1
        }
    }
    return 0
}

proc is_macro_pin {pin} {
    if {[get_property $pin is_port]} {
        return 0
    }
    return [string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]
}

# Paths and their classes
# The path groups are per clock, so more are asked for and the clk_port
# ones kept.
set found [find_timing_paths -path_delay max -group_path_count [expr {$count * 4}] -endpoint_path_count 1 \
    -sort_by_slack]
set paths {}
foreach path $found {
    if {[get_full_name [get_property $path endpoint_clock]] eq "clk_port" && [llength $paths] < $count} {
        lappend paths $path
    }
}
if {[llength $paths] < $count} {
    error "worst paths: [llength $paths] paths found, $count asked for"
}

set report [open $output w]
puts $report [format "%-3s %8s %-26s %6s %7s %7s %7s  %s -> %s" rank slack_ps class levels cell_ps wire_ps span_um start end]
set rank 0
set classes {}
foreach path $paths {
    incr rank
    set slack [expr {[get_property $path slack] * 1.0}]
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set points [get_property $path points]

    # Delays along the data path: a point on an input pin ends a wire, one
    # on an output pin ends a cell. The first point is the launch clock pin.
    set cell_delay 0.0
    set wire_delay 0.0
    set levels 0
    set crossing 0
    set span 0.0
    set previous {}
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {[llength $previous]} {
            lassign $previous previous_pin previous_arrival
            set step [expr {$arrival - $previous_arrival}]
            lassign [pin_location $previous_pin] x0 y0
            lassign [pin_location $pin] x1 y1
            if {[get_property $pin is_port] || [get_property $pin direction] eq "input"} {
                set wire_delay [expr {$wire_delay + $step}]
                set span [expr {$span + abs($x1 - $x0) + abs($y1 - $y0)}]
                if {[crosses_row $y0 $y1]} {
                    set crossing 1
                }
            } else {
                set cell_delay [expr {$cell_delay + $step}]
                incr levels
            }
        }
        set previous [list $pin $arrival]
    }

    set start_pin [get_property $path startpoint]
    set end_pin [get_property $path endpoint]
    set end_name [get_full_name $end_pin]
    if {[get_property $start_pin is_port] || [get_property $end_pin is_port]} {
        set class port
    } elseif {[is_macro_pin $start_pin]} {
        set class "macro output"
    } elseif {[string match *u_icg/ENA $end_name] || [string match *u_icg/SE $end_name]} {
        set class "clock gate enable"
    } elseif {$crossing} {
        set class "wire across the macro rows"
    } else {
        set class logic
    }
    dict incr classes $class
    puts $report [format "%-3d %+8.1f %-26s %6d %7.1f %7.1f %7.1f  %s -> %s" $rank $slack $class $levels \
        $cell_delay $wire_delay $span [get_full_name $start_pin] $end_name]
}
puts $report ""
dict for {class number} $classes {
    puts $report [format "class %-26s %d" $class $number]
}
close $report

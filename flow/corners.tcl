# Kit views for the stages after placement: the slow and the fast corner,
# LVT and SLVT, and the macro. Sign-off times setup at the slow corner and
# hold at both, so the tree, the repairs and the router see both.

set platform $::env(PLATFORM_DIR)
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports

set_thread_count $::env(THREADS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x256.lef

define_corners slow fast
foreach {corner kit} {slow SS fast FF} {
    set corner_libraries($corner) {}
    foreach vt {L SL} {
        foreach group {AO INVBUF OA SIMPLE} {
            lappend corner_libraries($corner) [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${kit}_nldm_*.lib.gz]
        }
        lappend corner_libraries($corner) $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${kit}_nldm_220123.lib
    }
    # The macro has a typical view only; the SDC derates it by 10%.
    lappend corner_libraries($corner) $platform/lib/NLDM/fakeram7_256x256.lib
    foreach library $corner_libraries($corner) {
        read_liberty -corner $corner $library
    }
}

set_dont_use {*DFFHQx4* *DFFLQx4* *x1p*_ASAP7* *xp*_ASAP7*}

# Modes
# The functional constraints go to mode func, timed at both corners. Once
# the tree is built, the shift mode joins with scenes of its own, so that
# repairs see the scan paths too.
set_mode func

# The scan ports count from scan_clk's mean arrival, which exists only once
# the shift scenes do, so the shift constraints are read a second time.
# Read once, they started the scan inputs at time 0, and hold repair put 18
# to 27 buffers on each.
proc add_shift_mode {} {
    global corner_libraries
    read_constraints $::env(SHIFT_SDC) shift
    foreach corner {slow fast} {
        define_scene shift_$corner -mode shift -liberty $corner_libraries($corner)
    }
    read_constraints $::env(SHIFT_SDC) shift
    set_mode func
}

# Constraints, held to match the design as in the placement stages
proc read_constraints {file {mode func}} {
    with_output_to_variable messages { read_sdc -mode $mode $file }
    puts -nonewline $messages
    set misses [regexp -all -line {STA-\d+\].*(not found|does nothing)} $messages]
    if {$misses} {
        error "$file: $misses constraints match nothing"
    }
}


# Timing reports of a stage: the worst paths of each corner, the design's
# worst slacks and the area
proc stage_reports {stage} {
    global reports
    foreach corner {slow fast} {
        foreach {side name} {max setup min hold} {
            report_checks -scenes $corner -path_delay $side -group_path_count 5 -format end -digits 1 \
                > $reports/${stage}_${name}_$corner.txt
        }
    }
    foreach scene [lmap scene [sta::scenes] { $scene name }] {
        if {![string match shift_* $scene]} continue
        report_checks -scenes $scene -path_delay min -group_path_count 5 -format end -digits 1 \
            > $reports/${stage}_hold_$scene.txt
    }
    report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $reports/${stage}_setup.txt
    set summary [open $reports/${stage}_summary.txt w]
    foreach {side name} {max setup min hold} {
        with_output_to_variable worst { report_worst_slack -$side -digits 1 }
        with_output_to_variable total { report_tns -$side -digits 1 }
        puts $summary "$name [string trim $worst] [string trim $total]"
    }
    close $summary
    report_design_area > $reports/${stage}_area.txt
}

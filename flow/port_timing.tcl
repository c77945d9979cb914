# Port timing of the signed-off layout, for the timing note and the integration notes.

set platform $::env(PLATFORM_DIR)
set corner $::env(PORT_CORNER)
set reference $::env(PORT_REFERENCE)
set figures $::env(PORT_FIGURES)
set spef $::env(PORT_SPEF_DIR)/$corner.spef
set sdc $::env(FUNC_SDC)
set layout $::env(PORT_DEF)

foreach file [list $layout $spef $sdc] {
    if {![file exists $file]} {
        error "port timing: no file $file"
    }
}
if {$corner ni {SS FF}} {
    error "port timing: corner $corner is neither SS nor FF"
}
if {$reference ni {mean neighbour}} {
    error "port timing: reference $reference is neither mean nor neighbour"
}
set_thread_count $::env(THREADS)

# Kit views of the corner
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x256.lef
foreach vt {L SL} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib.gz]
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
read_def $layout
set block [ord::get_db_block]

# Neighbour reference
# The MAC and PCS trees are built to 310 ps at the slow corner. At the fast
# corner we take them to shrink as our own tree does, so their insertion is
# 310 ps times the ratio of our mean arrivals at the two corners.
set neighbour_insertion_slow 310.0

proc mean_from {file} {
    if {![file exists $file]} {
        error "port timing: no figures $file, which the neighbour reference needs"
    }
    set text [read [set channel [open $file]]]
    close $channel
    if {![regexp -line {^clock clk_port mean ([0-9.]+) ps} $text -> mean]} {
        error "port timing: no mean arrival of clk_port in $file"
    }
    return $mean
}

if {$reference eq "neighbour"} {
    set neighbour_insertion [expr {$neighbour_insertion_slow * [mean_from $figures/${corner}_mean.txt]
        / [mean_from $figures/SS_mean.txt]}]
}

# The constraints count the port delays from a register at this layout's
# mean arrival. For the neighbour figures the same constraints are read with
# the clk_port ports moved to a virtual clock that arrives at the neighbour's
# insertion, with the uncertainty of clk_port.
proc neighbour_clock {} {
    global neighbour_insertion uncertainty
    create_clock -name clk_port_neighbour -period [get_property [get_clocks clk_port] period]
    set_clock_latency $neighbour_insertion [get_clocks clk_port_neighbour]
    foreach {side value} $uncertainty {
        set_clock_uncertainty -$side $value [get_clocks clk_port_neighbour]
    }
    return [list -clock clk_port_neighbour]
}

set constraints $sdc
if {$reference eq "neighbour"} {
    set text [read [set channel [open $sdc]]]
    close $channel
    set uncertainty {}
    foreach side {setup hold} {
        if {![regexp "set_clock_uncertainty -$side (\[0-9.\]+) \\\[get_clocks clk_port\\\]" $text -> value]} {
            error "port timing: no $side uncertainty of clk_port in $sdc"
        }
        lappend uncertainty $side $value
    }
    if {[regsub -all {\[at_mean_arrival clk_port\]} $text {[neighbour_clock]} text] != 1} {
        error "port timing: $sdc does not take clk_port's port reference exactly once"
    }
    set constraints $figures/func_neighbour_$corner.sdc
    set channel [open $constraints w]
    puts -nonewline $channel $text
    close $channel
}

# Parasitics and constraints
# The parasitics go in before the constraints, so that the mean arrival is
# taken with the wires, and again after them, so that the loads that the
# constraints set reach every net.
read_spef $spef
set ::clock_tree_built 1
read_sdc $constraints
read_spef $spef
set_propagated_clock [get_clocks {clk_port hclk}]

set report [open $figures/${corner}_$reference.txt w]
proc say {line} {
    global report
    puts $line
    puts $report $line
}

say "corner $corner reference $reference"
if {$reference eq "neighbour"} {
    say [format "clock clk_port neighbour insertion %.1f ps" $neighbour_insertion]
}

# Clock arrival
# Midway between the early and the late arrival, as the constraints take
# the mean.
proc arrival {pin} {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
        error "port timing: no clock arrival at [get_full_name $pin]"
    }
    return [list $early $late [expr {($early + $late) / 2.0}]]
}

if {$reference eq "mean"} {
    set means {}
    foreach clock {clk_port hclk} {
        dict set means $clock [mean_clock_arrival $clock]
        say [format "clock %s mean %.1f ps" $clock [dict get $means $clock]]
    }

    # Reference registers, as the constraints chose them
    foreach clock {clk_port hclk} {
        set keys [lsort [array names ::clock_arrival::chosen $clock,*]]
        if {![llength $keys]} {
            error "port timing: the constraints named no reference register for $clock"
        }
        foreach key $keys {
            lassign [arrival $::clock_arrival::chosen($key)] early late middle
            say [format "clock %s reference %s early %.1f late %.1f ps, midpoint %+.4f ps from the mean" $clock \
                [string range $key [string length $clock,] end] $early $late [expr {$middle - [dict get $means $clock]}]]
        }
    }
}

# Interfaces
set interfaces {
    mac_tx_in    mac clk_port {mac_tx_data[*] mac_tx_start mac_tx_valid}
    mac_tx_ready mac clk_port {mac_tx_ready}
    mac_rx_out   mac clk_port {mac_rx_data[*] mac_rx_tag[*] mac_rx_start mac_rx_valid}
    pcs_tx_out   pcs clk_port {pcs_tx_data[*] pcs_tx_tag[*] pcs_tx_start pcs_tx_valid}
    pcs_tx_ready pcs clk_port {pcs_tx_ready}
    pcs_rx_in    pcs clk_port {pcs_rx_data[*] pcs_rx_tag[*] pcs_rx_start pcs_rx_valid pcs_rx_uncorrectable}
    ahb_in       ahb hclk     {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}
    ahb_out      ahb hclk     {ahb_hreadyout ahb_hresp ahb_hrdata[*]}
    irq          ahb hclk     {irq}
}

# Port registers
# The registers that the ports' paths start or end at, by the clock pins
# of their cells.
set clock_pins {}
foreach pin [all_registers -clock_pins] {
    dict set clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
}

proc port_registers {ports} {
    global clock_pins
    set found {}
    set inputs [get_ports $ports -filter "direction == input"]
    set outputs [get_ports $ports -filter "direction == output"]
    set ends {}
    if {[llength $inputs]} {
        set ends [get_fanout -from $inputs -endpoints_only -flat]
    }
    if {[llength $outputs]} {
        lappend ends {*}[get_fanin -to $outputs -startpoints_only -flat]
    }
    foreach pin $ends {
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $clock_pins $cell]} {
            dict set found $cell [dict get $clock_pins $cell]
        }
    }
    return $found
}

set side_registers {}
foreach {name side clock ports} $interfaces {
    if {$clock ne "clk_port"} continue
    set registers [port_registers $ports]
    if {![dict size $registers]} {
        error "port timing: no registers on the ports of $name"
    }
    dict for {cell pin} $registers {
        dict set side_registers $side $cell $pin
    }
}

dict for {side registers} $side_registers {
    set times [lmap pin [dict values $registers] { lindex [arrival $pin] 2 }]
    say [format "insertion %s %d registers least %.1f mean %.1f most %.1f ps" $side [llength $times] \
        [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
        [tcl::mathfunc::max {*}$times]]
}

# Worst slack of each interface
# A port that reaches no register (an unread input, a constant output) is
# left out, since the timer gives it a slack of its own invention; an
# interface left with no port fails.
proc timed {port} {
    if {[get_property $port direction] eq "input"} {
        set ends [get_fanout -from $port -endpoints_only -flat]
    } else {
        set ends [get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $ends {
        if {![get_property $pin is_port]} {
            return 1
        }
    }
    return 0
}

proc worst_slack {ports side} {
    set worst {}
    foreach port [get_ports $ports] {
        if {![timed $port]} continue
        set slack [get_property $port slack_$side]
        if {![string is double -strict $slack] || abs($slack) > 1e6} continue
        if {![llength $worst] || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name $port]]
        }
    }
    return $worst
}

foreach {name side clock ports} $interfaces {
    if {$reference eq "neighbour" && $clock ne "clk_port"} continue
    set setup [worst_slack $ports max]
    set hold [worst_slack $ports min]
    if {![llength $setup] || ![llength $hold]} {
        error "port timing: no timed path through the ports of $name"
    }
    say [format "slack %-12s setup %+7.1f ps at %-24s hold %+7.1f ps at %s" $name {*}$setup {*}$hold]
}

# Outline, pins and supply straps
# Offsets are pin centres along the edge, from the die's south-west corner.
if {$reference eq "mean" && $corner eq "SS"} {
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
    set height [expr {double([$die yMax] - [$die yMin]) / $dbu}]
    say [format "die %.3f by %.3f um" $width $height]

    set buses {}
    foreach bterm [$block getBTerms] {
        set bus [regsub {\[[0-9]+\]$} [$bterm getName] {}]
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
                if {[$bterm getSigType] in {POWER GROUND}} {
                    dict lappend buses $bus [list supply $layer $x [expr {double([$box xMax] - [$box xMin]) / $dbu}]]
                } elseif {$x < 1.0} {
                    dict lappend buses $bus [list west $layer $y [$bterm getName]]
                } elseif {$x > $width - 1.0} {
                    dict lappend buses $bus [list east $layer $y [$bterm getName]]
                } elseif {$y < 1.0} {
                    dict lappend buses $bus [list south $layer $x [$bterm getName]]
                } else {
                    error "port timing: pin [$bterm getName] lies on no west, east or south edge"
                }
            }
        }
    }

    dict for {bus shapes} $buses {
        set shapes [lsort -real -index 2 $shapes]
        set edges [lsort -unique [lmap shape $shapes { lindex $shape 0 }]]
        set layers [lsort -unique [lmap shape $shapes { lindex $shape 1 }]]
        if {[llength $edges] != 1 || [llength $layers] != 1} {
            error "port timing: $bus spans edges $edges on layers $layers"
        }
        set first [lindex $shapes 0 2]
        set last [lindex $shapes end 2]
        set steps [lsort -unique [lmap this [lrange $shapes 1 end] previous [lrange $shapes 0 end-1] {
            format %.3f [expr {[lindex $this 2] - [lindex $previous 2]}]
        }]]
        if {$edges eq "supply"} {
            say [format "supply %-6s %s %2d straps %.3f um wide, first at x %.3f um, pitch %s um" $bus $layers \
                [llength $shapes] [lindex $shapes 0 3] $first [join $steps ,]]
        } else {
            set line [format "pins %-22s %-5s %s %3d" $bus $edges $layers [llength $shapes]]
            if {[llength $shapes] == 1} {
                append line [format " at %8.3f um" $first]
            } else {
                append line [format " from %8.3f um (%s) to %8.3f um (%s) step %s um" $first [lindex $shapes 0 3] \
                    $last [lindex $shapes end 3] [join $steps ,]]
            }
            say $line
        }
    }
}

close $report

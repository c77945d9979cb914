# Scan insertion by odb. Flops are swapped for scan flops after the
# floorplan, and stitched into chains by place after global placement.

set scan_chains 16
set scan_chain_limit 800
# Room that the stitch leaves in every chain for the spare flops, which join
# the chain of their own tree
set scan_spare_room 8
set scan_clocks {clk_port hclk}

# Swap
# DFFHQN and SDFH have the same QN output, so the swap keeps the stored
# polarity. The scan flop has two more pins, which odb cannot swap in place:
# each flop is made again under its own name. Flops with an asynchronous
# reset (the reset synchronizer) have no scan twin and stay out of the
# chains.
proc scan_swap_flops {block} {
    set db [ord::get_db]
    set enable [[$block findBTerm scan_en] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|SL)$} $name -> size vt]} continue
        set master [$db findMaster "SDFHx${size}_ASAP7_75t_${vt}"]
        set instance [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $master $instance]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$flop findITerm $pin] connect $net
            }
        }
        [$flop findITerm SE] connect $enable
        incr swapped
    }
    puts "scan: $swapped flops swapped to scan flops"
    return $swapped
}

# Clock domain of a net: the clock ports that reach it through buffers,
# inverters, clock gates and the root muxes.
proc scan_clock_ports {net} {
    global scan_port_memo
    set key [$net getName]
    if {[info exists scan_port_memo($key)]} {
        return $scan_port_memo($key)
    }
    set scan_port_memo($key) {}
    set ports {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend ports [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set inputs [list [$inst findITerm CLK]]
        } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master] || [[$inst getMaster] isBlock]} {
            set inputs {}
        } else {
            set inputs {}
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    lappend inputs $input
                }
            }
        }
        foreach input $inputs {
            set upstream [$input getNet]
            if {$upstream ne "NULL"} {
                set ports [concat $ports [scan_clock_ports $upstream]]
            }
        }
    }
    set scan_port_memo($key) [lsort -unique $ports]
    return $scan_port_memo($key)
}

proc scan_domain {inst} {
    global scan_clocks
    set net [[$inst findITerm CLK] getNet]
    set found {}
    foreach port [scan_clock_ports $net] {
        if {$port in $scan_clocks} {
            lappend found $port
        }
    }
    if {[llength $found] != 1} {
        error "scan: [$inst getName] is clocked by '$found', not by one functional clock"
    }
    return [lindex $found 0]
}

# Flops that a few gates join to a flop of the other domain: the first stage
# of a synchronizer, or a register that takes a handshake's word.
proc scan_crossing_sources {iterm depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || $depth == 0} {
        return {}
    }
    set found {}
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(DFF|SDF)} $master]} {
            lappend found $inst
        } elseif {![string match ICG* $master] && ![[$inst getMaster] isBlock]} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    set found [concat $found [scan_crossing_sources $input [expr {$depth - 1}]]]
                }
            }
        }
    }
    return $found
}

proc scan_receives_crossing {inst domain} {
    global scan_domain_of
    foreach source [scan_crossing_sources [$inst findITerm D] 6] {
        set name [$source getName]
        if {![info exists scan_domain_of($name)]} {
            set scan_domain_of($name) [scan_domain $source]
        }
        if {$scan_domain_of($name) ne $domain} {
            return 1
        }
    }
    return 0
}

proc scan_port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# The scan inputs were unconnected when the ports were buffered, so each
# gets its buffer here, at its pin.
proc scan_input_net {block chain} {
    set port [scan_port_net $block "scan_in\[$chain\]"]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L] scan_in_buffer_$chain]
    set output [odb::dbNet_create $block scan_in_buffer_${chain}_y]
    [$buffer findITerm A] connect $port
    [$buffer findITerm Y] connect $output
    set pin [[$block findBTerm "scan_in\[$chain\]"] getBBox]
    $buffer setLocation [$pin xMin] [$pin yMin]
    $buffer setPlacementStatus PLACED
    return $output
}

proc scan_output_net {block inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# The chain's end drives the scan_out port through the port's own buffer,
# which the port buffering placed beside the pin; the constant that the RTL
# tied to the port is then unread and goes. Wired straight to the port, the
# last flop's QN met the port together with the logic it also drives, and
# only a slew repair put a buffer between them, on some layouts and not others.
proc scan_connect_output {block chain net} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$port getNet]
    set buffer ""
    if {$port_net ne "NULL"} {
        set iterms [$port_net getITerms]
        if {[llength $iterms] == 1 && [[lindex $iterms 0] isOutputSignal]} {
            set buffer [[lindex $iterms 0] getInst]
        }
    }
    if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
        error "scan: scan_out\[$chain\] is not driven by a port buffer of its own"
    }
    set input [$buffer findITerm A]
    set tied [$input getNet]
    $input disconnect
    $input connect $net
    scan_drop_unread $tied
}

# Removes a net that nothing reads, with the buffers, inverters and tie
# cells that drove only it, and so on backwards.
proc scan_drop_unread {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        lappend drivers [$iterm getInst]
    }
    set inputs {}
    foreach driver $drivers {
        if {![regexp {^(BUF|INV|TIE)} [[$driver getMaster] getName]]} return
    }
    foreach driver $drivers {
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    foreach input $inputs {
        scan_drop_unread $input
    }
}

# Stitch
# Each clock domain gets chains in proportion to its flops, at least one.
# Where the domains' own chains can't hold them within the length limit,
# the domains are walked one after the other and cut into chains as one:
# shift clocks every domain from scan_clk, and the step from one domain's
# tree to the next takes a lockup latch like any other step between trees.
# A chain stays on one leaf tree as long as it can: the flops are grouped by
# the cell that drives their clock at this stage (a regional gate, or a root
# mux for the ungated flops), each group is walked in bands of 10 um,
# turning at each band, and the groups follow one another nearest first.
# Where a chain passes from one tree to another, a lockup latch on the
# launching flop's clock holds the bit for half a cycle, so the step takes
# no hold buffers in either mode.
set scan_lockup_cell DLLx1_ASAP7_75t_L

proc scan_tree {inst} {
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
        error "scan: the clock of [$inst getName] has no driver"
    }
    string map {\\ {}} [[$driver getInst] getName]
}

proc scan_walk {members band down mirror} {
    set keyed [lmap inst $members {
        lassign [$inst getLocation] x y
        set row [expr {int($y / $band)}]
        list $inst [expr {$down ? -$row : $row}] [expr {($row + $mirror) % 2 ? -$x : $x}]
    }]
    lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] { lindex $entry 0 }
}

proc scan_distance {from to} {
    lassign [$from getLocation] x1 y1
    lassign [$to getLocation] x2 y2
    expr {abs($x2 - $x1) + abs($y2 - $y1)}
}

proc scan_centroid {members} {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
}

# Index of the nearest flop at or before index that takes no crossing and
# hangs on tree (the tree of the flop at index by default), or -1
proc scan_plain_before {order index tree_of {tree ""}} {
    global scan_domain_of
    if {$index < 0} {
        return -1
    }
    if {$tree eq ""} {
        set tree [dict get $tree_of [[lindex $order $index] getName]]
    }
    for {} {$index >= 0} {incr index -1} {
        set inst [lindex $order $index]
        if {[dict get $tree_of [$inst getName]] ne $tree} {
            return -1
        }
        if {![scan_receives_crossing $inst $scan_domain_of([$inst getName])]} {
            return $index
        }
    }
    return -1
}

# Trees in walking order: the largest first, then always the nearest
# centroid to the last one
proc scan_tree_order {groups} {
    set centroids {}
    set largest ""
    dict for {tree members} $groups {
        dict set centroids $tree [scan_centroid $members]
        if {$largest eq "" || [llength $members] > [llength [dict get $groups $largest]]} {
            set largest $tree
        }
    }
    set order [list $largest]
    set left [dict remove $centroids $largest]
    while {[dict size $left]} {
        lassign [dict get $centroids [lindex $order end]] x0 y0
        set nearest ""
        dict for {tree centroid} $left {
            lassign $centroid x y
            set distance [expr {hypot($x - $x0, $y - $y0)}]
            if {$nearest eq "" || $distance < $best} {
                set nearest $tree
                set best $distance
            }
        }
        lappend order $nearest
        set left [dict remove $left $nearest]
    }
    return $order
}

proc scan_lockup {block name flop data} {
    global scan_lockup_cell
    set latch [odb::dbInst_create $block [[ord::get_db] findMaster $scan_lockup_cell] $name]
    set output [odb::dbNet_create $block ${name}_q]
    [$latch findITerm D] connect $data
    [$latch findITerm CLK] connect [[$flop findITerm CLK] getNet]
    [$latch findITerm Q] connect $output
    lassign [$flop getLocation] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    return $output
}

proc scan_stitch_chains {block report} {
    global scan_chains scan_chain_limit scan_spare_room scan_clocks scan_domain_of
    array unset scan_domain_of
    set flops {}
    foreach clock $scan_clocks {
        dict set flops $clock {}
    }
    set tree_of {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set domain [scan_domain $inst]
        set scan_domain_of([$inst getName]) $domain
        dict lappend flops $domain $inst
        dict set tree_of [$inst getName] [scan_tree $inst]
    }

    set total 0
    dict for {clock members} $flops {
        incr total [llength $members]
    }
    set counts {}
    set given 0
    foreach clock [lrange $scan_clocks 1 end] {
        set count [expr {max(1, int(ceil(double([llength [dict get $flops $clock]]) / $scan_chain_limit)))}]
        dict set counts $clock $count
        incr given $count
    }
    dict set counts [lindex $scan_clocks 0] [expr {$scan_chains - $given}]

    set passes {}
    dict for {clock count} $counts {
        if {[llength [dict get $flops $clock]] > $count * $scan_chain_limit} {
            set passes [list $scan_clocks $scan_chains]
            puts "scan: [join $scan_clocks { and }] share chains, since their own chains would exceed $scan_chain_limit flops"
            break
        }
        lappend passes [list $clock] $count
    }

    set dbu [$block getDbUnitsPerMicron]
    set band [expr {10.0 * $dbu}]
    set chain 0
    set lockups 0
    set out [open $report w]
    puts $out "chain\tclock\tlength\tfirst\tlast\tlockups\ttrees"
    foreach {clocks count} $passes {
        set tree_order {}
        set groups {}
        foreach clock $clocks {
            set domain_groups {}
            foreach inst [dict get $flops $clock] {
                dict lappend domain_groups [dict get $tree_of [$inst getName]] $inst
            }
            lappend tree_order {*}[scan_tree_order $domain_groups]
            set groups [dict merge $groups $domain_groups]
        }
        set sequence {}
        set boundaries {}
        foreach tree $tree_order {
            # the walk starts in the corner nearest the end of the last one
            set walk [scan_walk [dict get $groups $tree] $band 0 0]
            if {[llength $sequence]} {
                set nearest [scan_distance [lindex $sequence end] [lindex $walk 0]]
                foreach {down mirror} {0 1 1 0 1 1} {
                    set candidate [scan_walk [dict get $groups $tree] $band $down $mirror]
                    set gap [scan_distance [lindex $sequence end] [lindex $candidate 0]]
                    if {$gap < $nearest} {
                        set walk $candidate
                        set nearest $gap
                    }
                }
            }
            lappend boundaries [llength $sequence]
            set sequence [concat $sequence $walk]
        }
        set members [llength $sequence]
        # Chains over the limit are stitched all the same, so that the stage
        # leaves a database to study; the floorplan check fails on them.
        if {$members > $count * $scan_chain_limit} {
            puts "scan: [join $clocks { and }] need chains of [expr {int(ceil(double($members) / $count))}] flops, over $scan_chain_limit"
        }

        # Cut into chains of near equal length. A chain ends where a tree
        # ends instead, if the chains after it can still take the rest.
        set fill [expr {$scan_chain_limit - $scan_spare_room}]
        set start 0
        for {set part 0} {$part < $count} {incr part} {
            set left [expr {$count - $part}]
            set end [expr {$start + int(ceil(double($members - $start) / $left))}]
            foreach boundary $boundaries {
                if {$boundary > $start && $boundary - $start <= $fill
                        && $members - $boundary <= ($left - 1) * $fill} {
                    set end $boundary
                }
            }
            set order [lrange $sequence $start [expr {$end - 1}]]
            set start $end

            # never end on a flop that takes a crossing, nor leave a tree from
            # one: the lockup latch would hang on a synchronizer's first stage
            # in functional mode as well. Such a flop trades places with the
            # nearest earlier flop of its tree, and the end takes the nearest
            # plain flop of the chain's last tree.
            set last [scan_plain_before $order [expr {[llength $order] - 1}] $tree_of]
            if {$last < 0} {
                error "scan: chain $chain ends in crossing flops alone"
            }
            set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
            for {set index 0} {$index < [llength $order] - 1} {incr index} {
                set inst [lindex $order $index]
                set tree [dict get $tree_of [$inst getName]]
                if {[dict get $tree_of [[lindex $order [expr {$index + 1}]] getName]] eq $tree} continue
                if {![scan_receives_crossing $inst $scan_domain_of([$inst getName])]} continue
                set other [scan_plain_before $order [expr {$index - 1}] $tree_of $tree]
                if {$other < 0} {
                    error "scan: chain $chain leaves [$inst getName]'s tree from crossing flops alone"
                }
                set order [lreplace [lreplace $order $index $index [lindex $order $other]] $other $other $inst]
            }

            set previous [scan_input_net $block $chain]
            set previous_tree ""
            set trees {}
            set latches 0
            foreach inst $order {
                set tree [dict get $tree_of [$inst getName]]
                if {$previous_tree ne "" && $tree ne $previous_tree} {
                    set previous [scan_lockup $block scan_lockup_${chain}_$latches $launching $previous]
                    incr latches
                }
                if {$tree ne $previous_tree} {
                    lappend trees $tree
                }
                [$inst findITerm SI] connect $previous
                set previous [scan_output_net $block $inst]
                set launching $inst
                set previous_tree $tree
            }
            scan_connect_output $block $chain $previous
            set first [string map {\\ {}} [[lindex $order 0] getName]]
            set last [string map {\\ {}} [[lindex $order end] getName]]
            set domains {}
            foreach inst $order {
                set domain $scan_domain_of([$inst getName])
                if {$domain ni $domains} {
                    lappend domains $domain
                }
            }
            puts $out "$chain\t[join $domains ,]\t[llength $order]\t$first\t$last\t$latches\t[join $trees ,]"
            incr lockups $latches
            incr chain
        }
    }
    close $out
    if {$chain != $scan_chains} {
        error "scan: $chain chains stitched, not $scan_chains"
    }
    puts "scan: $total flops in $chain chains, $lockups lockup latches"
}

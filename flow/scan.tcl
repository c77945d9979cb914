# Scan insertion by odb. Flops are swapped for scan flops after the
# floorplan, and stitched into chains by place after global placement.

set scan_chains 16
set scan_chain_limit 800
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
# Inside a domain the flops are cut into horizontal stripes of equal count,
# one a chain, and each stripe is walked in bands of 10 um, turning at each
# band, so that neighbours in a chain are neighbours on the die.
proc scan_stitch_chains {block report} {
    global scan_chains scan_chain_limit scan_clocks scan_domain_of
    array unset scan_domain_of
    set flops {}
    foreach clock $scan_clocks {
        dict set flops $clock {}
    }
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set domain [scan_domain $inst]
        set scan_domain_of([$inst getName]) $domain
        dict lappend flops $domain $inst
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

    set dbu [$block getDbUnitsPerMicron]
    set band [expr {10.0 * $dbu}]
    set chain 0
    set out [open $report w]
    puts $out "chain\tclock\tlength\tfirst\tlast"
    foreach clock $scan_clocks {
        set members [dict get $flops $clock]
        set count [dict get $counts $clock]
        set length [expr {int(ceil(double([llength $members]) / $count))}]
        # Chains over the limit are stitched all the same, so that the stage
        # leaves a database to study; the floorplan check fails on them.
        if {$length > $scan_chain_limit} {
            puts "scan: $clock needs chains of $length flops, over $scan_chain_limit"
        }
        set by_height [lsort -integer -index 1 [lmap inst $members {
            list $inst [lindex [$inst getLocation] 1] [lindex [$inst getLocation] 0]
        }]]
        for {set part 0} {$part < $count} {incr part} {
            set stripe [lrange $by_height [expr {$part * $length}] [expr {($part + 1) * $length - 1}]]
            set keyed [lmap entry $stripe {
                lassign $entry inst y x
                set row [expr {int($y / $band)}]
                list $inst $row [expr {$row % 2 ? -$x : $x}]
            }]
            set order [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] { lindex $entry 0 }]

            # never end on a flop that takes a crossing
            for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
                if {![scan_receives_crossing [lindex $order $last] $clock]} break
            }
            if {$last < 0} {
                error "scan: chain $chain holds only crossing flops"
            }
            set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

            set previous [scan_port_net $block "scan_in\[$chain\]"]
            foreach inst $order {
                [$inst findITerm SI] connect $previous
                set previous [scan_output_net $block $inst]
            }
            scan_connect_output $block $chain $previous
            set first [string map {\\ {}} [[lindex $order 0] getName]]
            set last [string map {\\ {}} [[lindex $order end] getName]]
            puts $out "$chain\t$clock\t[llength $order]\t$first\t$last"
            incr chain
        }
    }
    close $out
    if {$chain != $scan_chains} {
        error "scan: $chain chains stitched, not $scan_chains"
    }
    puts "scan: $total flops in $chain chains"
}

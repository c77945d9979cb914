# Cell report: SLVT share, utilization, and the hold buffers by the paths
# they sit on. Exits 1 when the SLVT share is over its bar, the database
# can't be read or a hold buffer lies on no timed path.
#
# CHECK_DB names the database (.odb, or .def with the kit's LEF). Hold
# repair names its buffers with HOLD_PREFIX and a number (hold by default).
# make check-cells-bad runs it on a copy of the placed DEF with every cell
# turned SLVT.

source $::env(FLOW_DIR)/libraries.tcl

set slvt_share_max 0.32
set hold_prefix [expr {[info exists ::env(HOLD_PREFIX)] ? $::env(HOLD_PREFIX) : "hold"}]

proc check_fail {message} {
    puts "cell check: FAIL: $message"
    exit 1
}

set database $::env(CHECK_DB)
if {![file exists $database]} {
    check_fail "no database $database"
}
if {[file extension $database] eq ".def"} {
    read_def $database
} else {
    read_db $database
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cells and area
# Taps, fillers and decaps are no logic and count neither as cells nor as
# used area.
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
set hold_total 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
    if {[regexp "^${hold_prefix}\\d+\$" [$inst getName]]} {
        incr hold_total
    }
}
if {$cells == 0} {
    check_fail "$database holds no cells"
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set share [expr {double($slvt) / $cells}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]

# Hold buffers on macro inputs
# Two counts: the buffers that hold repair named in the chain right in front
# of each macro input (the clock aside), and those anywhere in the inputs'
# combinational fan-in, back to the registers, ports and macros that start
# the paths.
set macro_hold 0
set cone_hold 0
set macro_inputs 0
set macros 0
set seen {}
set pending {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macros
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} continue
        incr macro_inputs
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend pending $net
        }
        while {$net ne "NULL"} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set cell [$driver getInst]
            if {![regexp {^(BUF|HB|DLY)} [[$cell getMaster] getName]]} break
            if {[regexp "^${hold_prefix}\\d+\$" [$cell getName]]} {
                incr macro_hold
            }
            set net [[$cell findITerm A] getNet]
        }
    }
}
while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lreplace $pending end end]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set cell [$driver getInst]
    if {[dict exists $seen [$cell getName]]} continue
    dict set seen [$cell getName] 1
    set master [$cell getMaster]
    if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]} continue
    if {[regexp "^${hold_prefix}\\d+\$" [$cell getName]]} {
        incr cone_hold
    }
    foreach input [$cell getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend pending [$input getNet]
        }
    }
}

# Hold buffers by path class and mode
# Every clock sink belongs to the regional gate above it, to the ungated
# leaves of clk_port or to hclk. A gate's enable pin counts as its own
# region's.
set sink_region {}
set clock_seen {}
proc mark_region {net region} {
    global sink_region clock_seen
    if {[dict exists $clock_seen [$net getName]]} return
    dict set clock_seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} {
            if {$pin in {clk CLK}} {
                dict set sink_region [$inst getName] $region
            }
        } elseif {[string match ICG* [$master getName]]} {
            if {$pin ne "CLK"} continue
            set gate $region
            regexp {^u_gate_([a-z0-9]+)\.} [$inst getName] -> gate
            dict set sink_region [$inst getName] $gate
            set output [[$inst findITerm GCLK] getNet]
            if {$output ne "NULL"} {
                mark_region $output $gate
            }
        } else {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    mark_region [$output getNet] $region
                }
            }
        }
    }
}
foreach {root region} {u_mux_port.u_mux ungated u_mux_fabric.u_mux hclk} {
    set inst [$block findInst $root]
    if {$inst eq "NULL" || [[$inst findITerm Y] getNet] eq "NULL"} {
        check_fail "no clock root $root"
    }
    mark_region [[$inst findITerm Y] getNet] $region
}

proc sink_region {inst} {
    if {[dict exists $::sink_region [$inst getName]]} {
        return [dict get $::sink_region [$inst getName]]
    }
    return unclocked
}

proc sequential {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]}
}

# Ends of the paths through a net, as "kind region" words (kinds: data,
# scan, macro, port), gathered forward through the logic and kept per net.
set net_ends {}
proc net_ends {net} {
    global net_ends
    set name [$net getName]
    if {[dict exists $net_ends $name]} {
        return [dict get $net_ends $name]
    }
    dict set net_ends $name {}
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            dict set found [expr {[string match scan_out* [$bterm getName]] ? "port scan" : "port data"}] 1
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[[$inst getMaster] isBlock]} {
            dict set found "macro [sink_region $inst]" 1
        } elseif {[sequential $inst]} {
            if {$pin in {CLK clk}} continue
            dict set found "[expr {$pin eq "SI" ? "scan" : "data"}] [sink_region $inst]" 1
        } else {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    foreach end [net_ends [$output getNet]] {
                        dict set found $end 1
                    }
                }
            }
        }
    }
    dict set net_ends $name [dict keys $found]
    return [dict keys $found]
}

# Starts of the paths through a net, as "kind region" words (kinds: data,
# port), gathered backward and kept per net.
set net_starts {}
proc net_starts {net} {
    global net_starts
    set name [$net getName]
    if {[dict exists $net_starts $name]} {
        return [dict get $net_starts $name]
    }
    dict set net_starts $name {}
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            dict set found [expr {[string match scan_in* [$bterm getName]] ? "port scan" : "port data"}] 1
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[sequential $inst]} {
            dict set found "data [sink_region $inst]" 1
            continue
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                foreach start [net_starts [$input getNet]] {
                    dict set found $start 1
                }
            }
        }
    }
    dict set net_starts $name [dict keys $found]
    return [dict keys $found]
}

# Class and mode of a buffer, judged from the starts and ends of its paths.
# Same-clock paths are checked alike in both modes, so a scan hop counts for
# shift and a data path for func. Hold between clk_port and hclk and on the
# scan ports is checked in shift alone, and on the other ports in func alone.
proc clock_domain {region} {
    expr {$region eq "hclk" ? "hclk" : "clk_port"}
}

proc hold_class {starts ends} {
    set end_kinds [lsort -unique [lmap end $ends { lindex $end 0 }]]
    set regions [lsort -unique [lmap word [concat $starts $ends] {
        if {[lindex $word 0] eq "port"} continue
        lindex $word 1
    }]]
    if {"macro" in $end_kinds} {
        set class "macro input"
    } elseif {"port" in $end_kinds || [lsearch -glob $starts "port *"] >= 0} {
        set class port
    } elseif {$end_kinds eq "scan"} {
        set class [expr {[llength $regions] > 1 ? "scan hop between regions" : "scan hop inside a region"}]
    } elseif {[llength $regions] > 1} {
        set class "data between regions"
    } else {
        set class "data inside a region"
    }

    set scan_port [expr {"port scan" in $starts || "port scan" in $ends}]
    set start_domains [lsort -unique [lmap start $starts {
        if {[lindex $start 0] eq "port"} continue
        clock_domain [lindex $start 1]
    }]]
    set end_domains [lsort -unique [lmap end $ends {
        if {[lindex $end 0] eq "port"} continue
        clock_domain [lindex $end 1]
    }]]
    set crossing [expr {[llength $start_domains] && [llength $end_domains] && \
        ![llength [lmap domain $start_domains { if {$domain ni $end_domains} continue; set domain }]]}]
    if {[string match "scan hop*" $class] || $scan_port || $crossing} {
        set mode shift
    } else {
        set mode func
    }
    list $class $mode
}

set hold_classes {"scan hop between regions" "scan hop inside a region" "data between regions" "data inside a region" \
    "macro input" port}
set hold_table {}
set stranded {}
foreach inst [$block getInsts] {
    if {![regexp "^${hold_prefix}\\d+\$" [$inst getName]]} continue
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set ends [expr {$output eq "NULL" ? {} : [net_ends $output]}]
    set starts [expr {$input eq "NULL" ? {} : [net_starts $input]}]
    if {![llength $ends] || ![llength $starts]} {
        lappend stranded [$inst getName]
        continue
    }
    dict incr hold_table [hold_class $starts $ends]
}

puts "database $database"
puts [format "cells %d (taps, fillers and decaps aside)" $cells]
puts [format "slvt %d, share %.1f%% (at most %.0f%%)" $slvt [expr {100.0 * $share}] [expr {100.0 * $slvt_share_max}]]
puts [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" [expr {100.0 * $utilization}] \
    $cell_area $macro_area $core_area]
puts "hold buffers named ${hold_prefix}N: $hold_total in all, $cone_hold in the fan-in of $macro_inputs inputs of $macros macros, $macro_hold of them right at the pins"
puts [format "hold buffers by path %-26s %6s %6s %6s" "" func shift total]
foreach class $hold_classes {
    set counts [lmap mode {func shift} {
        expr {[dict exists $hold_table [list $class $mode]] ? [dict get $hold_table [list $class $mode]] : 0}
    }]
    puts [format "hold buffers by path   %-24s %6d %6d %6d" $class {*}$counts [tcl::mathop::+ {*}$counts]]
}
if {$share > $slvt_share_max} {
    check_fail [format "SLVT share %.1f%% over %.0f%%" [expr {100.0 * $share}] [expr {100.0 * $slvt_share_max}]]
}
if {[llength $stranded]} {
    check_fail "[llength $stranded] hold buffers on no path from a start to an end, first [lindex $stranded 0]"
}
puts "cell check: pass"

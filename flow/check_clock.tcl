# Clock report of clk_port on a database with a clock tree: insertion delay at
# every sink, skew, trunk spread at the seven regional gates and the gated
# share, at the slow corner with propagated clocks. Exits 1 on any miss.
#
# CHECK_DB names the database (.odb, or .def with the kit's LEF), CHECK_SPEF
# an optional parasitics file. make check-clock-bad runs it on the placed
# database, which has no tree and must fail.

source $::env(FLOW_DIR)/libraries.tcl

set insertion_min 270.0
set insertion_max 350.0
set skew_max 80.0
set trunk_spread_max 25.0
set gated_share_min 0.85
set gates {framer replay0 replay1 checker group0 group1 repair}

proc check_fail {message} {
    puts "clock check: FAIL: $message"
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
read_constraints $::env(SDC)
source $platform/setRC.tcl
set block [ord::get_db_block]
if {[sta::unit_scale time] != 1e-12} {
    check_fail "the time unit is not 1 ps"
}

# Sinks of clk_port
# Walked from the port through the root mux, buffers, inverters and clock
# gates. Macro clock pins count as sinks, as the tree builder balances them
# with the flops.
set sinks {}
set gated_flops 0
set flops 0
set tree_cells 0
set gate_pins {}
set visited {}

proc walk_clock {net gated} {
    global sinks gated_flops flops tree_cells gate_pins visited
    if {[dict exists $visited [$net getName]]} return
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock]} {
            lappend sinks $iterm
        } elseif {[string match ICG* $master]} {
            if {[[$iterm getMTerm] getName] ne "CLK"} continue
            lappend gate_pins $iterm
            set output [[$inst findITerm GCLK] getNet]
            if {$output ne "NULL"} {
                walk_clock $output 1
            }
        } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
            if {[[$iterm getMTerm] getName] ne "CLK"} continue
            lappend sinks $iterm
            incr flops
            if {$gated} {
                incr gated_flops
            }
        } else {
            if {![string match u_mux_port.* [$inst getName]]} {
                incr tree_cells
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    walk_clock [$output getNet] $gated
                }
            }
        }
    }
}

set port [$block findBTerm clk_port]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    check_fail "no clk_port net"
}
walk_clock [$port getNet] 0
puts [format "clock tree: %d buffers and inverters, %d flops, %d macro clock pins, %d clock gates" \
    $tree_cells $flops [expr {[llength $sinks] - $flops}] [llength $gate_pins]]
if {$tree_cells == 0} {
    check_fail "$database holds no clock tree on clk_port"
}

# Parasitics
# An extracted SPEF when one is given, else extraction from routed wires,
# else the placement estimate (a database with a tree but no routing yet).
set_propagated_clock [all_clocks]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$spef ne ""} {
    if {![file exists $spef]} {
        check_fail "no parasitics file $spef"
    }
    read_spef $spef
    set source "SPEF $spef"
} elseif {$routed} {
    # Without -for_timing the extraction only waits for write_spef, and the
    # clocks would be timed with no wires at all.
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    set source "extracted from the routed wires"
} else {
    estimate_parasitics -placement
    set source "estimated from placement (no routed wires)"
}
puts "parasitics: $source"

# Figures
proc clock_arrival {iterm} {
    set value [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
    if {![string is double -strict $value]} {
        check_fail "no clock arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return $value
}

set earliest {}
set latest {}
set outside 0
foreach iterm $sinks {
    set arrival [clock_arrival $iterm]
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
        set earliest [list $arrival $name]
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
        set latest [list $arrival $name]
    }
    if {$arrival < $insertion_min || $arrival > $insertion_max} {
        incr outside
    }
}
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]

set gate_arrivals {}
foreach gate $gates {
    set inst [$block findInst "u_gate_${gate}.u_icg"]
    if {$inst eq "NULL"} {
        check_fail "no regional gate u_gate_${gate}.u_icg"
    }
    set arrival [clock_arrival [$inst findITerm CLK]]
    lappend gate_arrivals $arrival
    puts [format "gate %-8s clock input %.1f ps" $gate $arrival]
}
set spread [expr {[tcl::mathfunc::max {*}$gate_arrivals] - [tcl::mathfunc::min {*}$gate_arrivals]}]
set share [expr {$flops ? double($gated_flops) / $flops : 0.0}]

puts [format "insertion min %.1f ps at %s" {*}$earliest]
puts [format "insertion max %.1f ps at %s" {*}$latest]
puts [format "sinks outside %.0f to %.0f ps: %d of %d" $insertion_min $insertion_max $outside [llength $sinks]]
puts [format "skew %.1f ps (limit %.0f)" $skew $skew_max]
puts [format "trunk spread at the gates %.1f ps (limit %.0f)" $spread $trunk_spread_max]
puts [format "gated share %d of %d flops, %.1f%% (at least %.0f%%)" $gated_flops $flops [expr {100.0 * $share}] \
    [expr {100.0 * $gated_share_min}]]

set misses {}
if {$outside} {
    lappend misses "insertion window"
}
if {$skew > $skew_max} {
    lappend misses "skew"
}
if {$spread > $trunk_spread_max} {
    lappend misses "trunk spread"
}
if {$share < $gated_share_min} {
    lappend misses "gated share"
}
if {[llength $misses]} {
    check_fail [join $misses ", "]
}
puts "clock check: pass"

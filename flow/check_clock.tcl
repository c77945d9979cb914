# Clock report of clk_port on the routed database: insertion delay at every
# sink, skew, trunk spread at the seven regional gates and the gated share,
# at the slow and the fast corner with extracted parasitics. Exits 1 on any
# miss.
#
# CHECK_DB names the database (.odb, or .def with the kit's LEF), and
# CHECK_SPEF_SS and CHECK_SPEF_FF the parasitics of each corner. make
# check-clock-bad runs it on the placed database, which has no tree, on a
# tree taken to LVT, and with a parasitics file missing.

source $::env(FLOW_DIR)/corners.tcl

set insertion_min 270.0
set insertion_max 350.0
set skew_max 80.0
set trunk_spread_max 25.0
set gated_share_min 0.85
set gates {framer replay0 replay1 checker group0 group1 repair}

# The requirements set the targets at SS. The fast corner's tree is about a
# third shorter, so there the insertion window is reported but not judged.
set corners {slow SS fast FF}
set window_corners {SS}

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
set share [expr {$flops ? double($gated_flops) / $flops : 0.0}]

# Parasitics
# Every net of the tree must be in the file, so that a file of another
# layout can't pass.
set_propagated_clock [all_clocks]
foreach {corner kit} $corners {
    set variable CHECK_SPEF_$kit
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        check_fail "$variable names no parasitics file"
    }
    set spef $::env($variable)
    if {![file exists $spef]} {
        check_fail "no parasitics file $spef for $kit"
    }
    read_spef -corner $corner $spef
    puts "parasitics $kit: $spef"
}
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [lrange [split $annotation "\n"] 1 end] {
    dict set unannotated [string trim $line] 1
}
set bare 0
foreach net [dict keys $visited] {
    set driver [[$block findNet $net] getFirstOutput]
    set name [expr {$driver eq "NULL" ? "clk_port" : "[[$driver getInst] getName]/[[$driver getMTerm] getName]"}]
    if {[dict exists $unannotated $name]} {
        incr bare
    }
}
if {$bare} {
    check_fail "$bare clock nets have no parasitics in the files"
}

# Figures at each corner
proc clock_arrival {iterm corner} {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    with_output_to_variable text { report_arrival -scene $corner -digits 3 [get_pins $pin] }
    if {![regexp {\(clk_port \^\) r [-\d.]+:([-\d.]+)} $text -> value]} {
        check_fail "no clock arrival at $pin in the $corner corner"
    }
    return $value
}

set misses {}
foreach {corner kit} $corners {
    set earliest {}
    set latest {}
    set total 0.0
    set outside 0
    set spare_arrivals {}
    foreach iterm $sinks {
        set arrival [clock_arrival $iterm $corner]
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {[string match spare_* $name]} {
            lappend spare_arrivals $arrival
        }
        if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
            set earliest [list $arrival $name]
        }
        if {$latest eq "" || $arrival > [lindex $latest 0]} {
            set latest [list $arrival $name]
        }
        set total [expr {$total + $arrival}]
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
        lappend gate_arrivals [clock_arrival [$inst findITerm CLK] $corner]
    }
    set spread [expr {[tcl::mathfunc::max {*}$gate_arrivals] - [tcl::mathfunc::min {*}$gate_arrivals]}]

    set judged [expr {$kit in $window_corners}]
    puts [format "insertion %s: least %.1f ps at %s" $kit {*}$earliest]
    puts [format "insertion %s: mean %.1f ps over %d sinks" $kit [expr {$total / [llength $sinks]}] [llength $sinks]]
    puts [format "insertion %s: most %.1f ps at %s" $kit {*}$latest]
    if {[llength $spare_arrivals]} {
        puts [format "insertion %s: spare flops %d, least %.1f ps, most %.1f ps" $kit [llength $spare_arrivals] \
            [tcl::mathfunc::min {*}$spare_arrivals] [tcl::mathfunc::max {*}$spare_arrivals]]
    }
    puts [format "sinks %s: %d of %d outside %.0f to %.0f ps%s" $kit $outside [llength $sinks] $insertion_min \
        $insertion_max [expr {$judged ? "" : " (the window holds at SS, not judged here)"}]]
    puts [format "skew %s: %.1f ps (at most %.0f)" $kit $skew $skew_max]
    puts "gates $kit: [join [lmap gate $gates arrival $gate_arrivals {format {%s %.1f} $gate $arrival}] {, }] ps"
    puts [format "trunk spread %s: %.1f ps at the gates (at most %.0f)" $kit $spread $trunk_spread_max]
    puts [format "gated share %s: %d of %d flops, %.1f%% (at least %.0f%%)" $kit $gated_flops $flops \
        [expr {100.0 * $share}] [expr {100.0 * $gated_share_min}]]

    if {$judged && $outside} {
        lappend misses "insertion window at $kit"
    }
    if {$skew > $skew_max} {
        lappend misses "skew at $kit"
    }
    if {$spread > $trunk_spread_max} {
        lappend misses "trunk spread at $kit"
    }
}
if {$share < $gated_share_min} {
    lappend misses "gated share"
}
if {[llength $misses]} {
    check_fail [join $misses ", "]
}
puts "clock check: pass at [join [dict values $corners] { and }]"

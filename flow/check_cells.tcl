# Cell report: SLVT share, utilization, and the hold buffers in front of the
# macro inputs. Exits 1 when the SLVT share is over its bar or the database
# can't be read.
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

puts "database $database"
puts [format "cells %d (taps, fillers and decaps aside)" $cells]
puts [format "slvt %d, share %.1f%% (at most %.0f%%)" $slvt [expr {100.0 * $share}] [expr {100.0 * $slvt_share_max}]]
puts [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" [expr {100.0 * $utilization}] \
    $cell_area $macro_area $core_area]
puts "hold buffers named ${hold_prefix}N: $hold_total in all, $cone_hold in the fan-in of $macro_inputs inputs of $macros macros, $macro_hold of them right at the pins"
if {$share > $slvt_share_max} {
    check_fail [format "SLVT share %.1f%% over %.0f%%" [expr {100.0 * $share}] [expr {100.0 * $slvt_share_max}]]
}
puts "cell check: pass"

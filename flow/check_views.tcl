# Facts for the view checks, one side per run (CHECK_SIDE):
#   routed  port slacks of the routed database with one corner's SPEF
#   view    port slacks of the block's Liberty view in a one-instance wrapper
#   pins    die, pins and supply straps of the routed database
# Each writes a table to CHECK_OUT for flow/check_views.py to judge.

proc check_fail {message} {
    puts "view check: FAIL: $message"
    exit 1
}

set side $::env(CHECK_SIDE)
set out $::env(CHECK_OUT)
foreach name {CHECK_DB CHECK_SPEF CHECK_SDC CHECK_LIBERTY CHECK_WRAPPER} {
    if {[info exists ::env($name)] && ![file exists $::env($name)]} {
        check_fail "no file $::env($name) ($name)"
    }
}

# Worst late and early slack through each port, in ps
proc write_port_slacks {file} {
    if {[sta::unit_scale time] != 1e-12} {
        check_fail "the time unit is not 1 ps"
    }
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set channel [open $file w]
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set kind [expr {$name in $clock_ports ? "clock" : [get_property $port direction]}]
        puts $channel [join [list $name $kind [get_property $port slack_max] [get_property $port slack_min]] \t]
    }
    close $channel
}

if {$side eq "routed"} {
    source $::env(FLOW_DIR)/handoff_session.tcl
    read_db $::env(CHECK_DB)
    read_spef $::env(CHECK_SPEF)
    read_constraints $::env(CHECK_SDC)
    set_propagated_clock [all_clocks]
    write_port_slacks $out

} elseif {$side eq "view"} {
    source $::env(FLOW_DIR)/handoff_session.tcl
    # The macro's Liberty is read only for the SDC's derate on it.
    read_liberty $::env(CHECK_LIBERTY)
    read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
    read_verilog $::env(CHECK_WRAPPER)
    link_design balonne_llr_view
    read_constraints $::env(CHECK_SDC)
    set_propagated_clock [all_clocks]
    write_port_slacks $out

} elseif {$side eq "pins"} {
    read_db $::env(CHECK_DB)
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set channel [open $out w]
    puts $channel [join [list die [$die xMin] [$die yMin] [$die xMax] [$die yMax] $dbu] \t]
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                puts $channel [join [list pin [$bterm getName] [$bterm getIoType] [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
            }
        }
    }
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ni {M8 M9}} continue
                puts $channel [join [list strap $name [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
            }
        }
    }
    close $channel

} else {
    check_fail "CHECK_SIDE is $side, not routed, view or pins"
}

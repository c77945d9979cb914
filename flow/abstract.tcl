# LEF abstract of the routed block: the signal pins on their layers and
# edges, the supply straps on M8 and M9 as pins, and M1 to M7 blocked over
# the whole block.

source $::env(FLOW_DIR)/handoff_session.tcl

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set lef $::env(HANDOFF_LEF)

# M8 straps as supply pins
# The grid makes pins of the M9 straps alone. The M8 straps join the pins
# in this session only, so that the parent can also land its grid on M8.
set strap_layer [$tech findLayer M8]
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no supply pin $name in the routed database"
    }
    set bpin [odb::dbBPin_create $bterm]
    set straps 0
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
            odb::dbBox_create $bpin $strap_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            incr straps
        }
    }
    if {$straps == 0} {
        error "$name has no M8 strap"
    }
    $bpin setPlacementStatus FIRM
    puts "$name: $straps M8 straps made pins"
}

write_abstract_lef -bloat_occupied_layers $lef
drop_stamp $lef

# Obstructions
# The writer blocks every layer in use, implants and the supply layers too.
# The block is cut down to M1 to M7 over the whole die, so that the parent
# sees the M8 and M9 straps as pins alone.
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
set obstruction "  OBS\n"
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    append obstruction "    LAYER $layer ;\n"
    append obstruction [format "     RECT  0 0 %.3f %.3f ;\n" $width $height]
}
append obstruction "  END\n"

set channel [open $lef r]
set text [read $channel]
close $channel
if {![regsub {\n  OBS\n.*?\n  END\n} $text "\n$obstruction" text]} {
    error "$lef: the writer left no obstruction section"
}
set channel [open $lef w]
puts -nonewline $channel $text
close $channel

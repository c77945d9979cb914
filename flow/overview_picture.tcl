# Overview of the routed block for the README: macros, cells by regional gate, pins by interface

set platform $::env(PLATFORM_DIR)
set build $::env(BUILD)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x256.lef
read_def $build/final.def

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc microns {value} {
    expr {double($value) / $::dbu}
}

# Region colours
# Transmit regions are warm and receive regions cool.
set regions {
    u_gate_framer  #ff3030
    u_gate_replay0 #ff7a00
    u_gate_replay1 #fff030
    u_gate_checker #30d850
    u_gate_group0  #30d8ff
    u_gate_group1  #5070ff
    u_gate_repair  #f040f0
}

# Cells of a gate's tree: its clock buffers and every cell that they clock
proc tree_cells {net} {
    set cells {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        lappend cells $inst
        if {![string match BUF* [$master getName]] && ![string match INV* [$master getName]]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend cells {*}[tree_cells [$output getNet]]
            }
        }
    }
    return $cells
}

set members {}
dict for {gate colour} $regions {
    set icg [$block findInst $gate.u_icg]
    if {$icg eq "NULL"} {
        error "no regional gate $gate.u_icg"
    }
    set cells [concat [list $icg] [tree_cells [[$icg findITerm GCLK] getNet]]]
    dict set members $gate $cells
    puts [format "region %-15s %5d cells" $gate [llength $cells]]
}

# Cell renders
# The viewer's own highlight colours include a dark green and a dark
# magenta that hardly show at this size. Each region is therefore drawn
# alone in highlight group 0 (green) with every other cell hidden, and its
# green channel less its red one, free of the grey outlines that the viewer
# always draws, becomes the region's mask. The neutral render shows every
# logic cell.
set resolution 0.125
set area [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
set work $build/overview
file mkdir $work

set hidden {Nets/Signal Nets/Power Nets/Ground Nets/Clock Nets/Reset Nets/Scan {Nets/Tie off} Nets/Analog
    Instances/Macro {Instances/Physical/Fill cell} Instances/Physical/Welltap Instances/Physical/Endcap
    Instances/Physical/Antenna Instances/Physical/Cover Instances/Physical/Bump Instances/Physical/Other
    Misc/Instances/Names Misc/Instances/Pins Misc/Instances/Blockages {Misc/Scale bar} Misc/Regions
    {Shape Types/Pins} {Shape Types/Pin Names} Blockages/Placement Blockages/Routing}
set logic {Instances/StdCells/Combinational Instances/StdCells/Sequential {Instances/StdCells/Level shifter}
    {Instances/StdCells/Buffers/Inverters/Timing opt.} Instances/StdCells/Buffers/Inverters/Netlist
    {Instances/StdCells/Clock tree/Buffer/Inverter} {Instances/StdCells/Clock tree/Clock gate}
    {Instances/Physical/Tie high/low}}
set neutral_options {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        lappend neutral_options -display_option [list Layers/[$layer getName] false]
    }
}
foreach control $hidden {
    lappend neutral_options -display_option [list $control false]
}
set region_options $neutral_options
foreach control $logic {
    lappend region_options -display_option [list $control false]
}

gui::show {
    save_image {*}$neutral_options -area $area -resolution $resolution $work/neutral.png
    dict for {gate cells} $members {
        gui::clear_highlights 0
        foreach inst $cells {
            gui::highlight_inst [$inst getName] 0
        }
        save_image {*}$region_options -area $area -resolution $resolution $work/$gate.png
    }
    gui::hide
} false

# Picture geometry
# The die takes the width less the side margins, which hold the west and
# east pin bands and their names. The bottom margin holds the south names.
set width 760
set side_margin 26
set top_margin 6
set bottom_margin 34
set die_width [expr {$width - 2 * $side_margin}]
set scale [expr {$die_width / ([lindex $area 2] - [lindex $area 0])}]
set die_height [expr {round($scale * ([lindex $area 3] - [lindex $area 1]))}]
set height [expr {$top_margin + $die_height + $bottom_margin}]

proc px {x} {
    expr {$::side_margin + ($x - [lindex $::area 0]) * $::scale}
}

proc py {y} {
    expr {$::top_margin + ([lindex $::area 3] - $y) * $::scale}
}

proc point {x y} {
    format %d,%d [expr {round([px $x])}] [expr {round([py $y])}]
}

# Cell layers
# A mask value is the share of a pixel that the cells cover. It is
# stretched so that sparse registers still show. The layer is held to 44
# colours, which leaves the rest of the picture's 64 to the drawing.
set neutral_colour #6e6e6e
set size ${die_width}x${die_height}!
set command [list convert -size $size xc:#101010]
lappend command ( -size $size xc:$neutral_colour ( $work/neutral.png -colorspace gray -resize $size -level 0,70% ) \
    -alpha off -compose CopyOpacity -composite ) -compose Over -composite
dict for {gate colour} $regions {
    lappend command ( -size $size xc:$colour ( $work/$gate.png -channel G -separate +channel \
        ( $work/$gate.png -channel R -separate +channel ) -compose Minus_Src -composite -resize $size -level 0,45% ) \
        -alpha off -compose CopyOpacity -composite ) -compose Over -composite
}
lappend command +dither -colors 44 -depth 8 $work/cells.png
exec {*}$command

# Outlines and macros
source $::env(FLOW_DIR)/picture_macros.tcl
lassign [outline_and_macros $block $area $core] draw labels

# Pin groups and their colours
proc pin_group {name} {
    switch -glob -- $name {
        mac_* { return mac }
        pcs_* { return pcs }
        ahb_* - hclk { return fabric }
        scan_* { return scan }
        irq { return interrupt }
        clk_port - port_rst_n { return clocks }
    }
    error "pin $name belongs to no interface"
}

set pin_colours {
    mac       #ffffff
    pcs       #ff8fc8
    fabric    #b8a4ff
    interrupt #c06a28
    clocks    #20b2aa
    scan      #d8b890
}

# Pins in picture pixels along their edge
set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set group [pin_group [$bterm getName]]
    if {[$box xMin] == [$die xMin]} {
        dict lappend pins west [list [py [microns [$box yMax]]] [py [microns [$box yMin]]] $group]
    } elseif {[$box xMax] == [$die xMax]} {
        dict lappend pins east [list [py [microns [$box yMax]]] [py [microns [$box yMin]]] $group]
    } elseif {[$box yMin] == [$die yMin]} {
        dict lappend pins south [list [px [microns [$box xMin]]] [px [microns [$box xMax]]] $group]
    } else {
        error "pin [$bterm getName] is on no west, east or south edge"
    }
}

# Pin bands
# Each run of one group along an edge is a band outside the die. A band is
# at least min_band pixels long and starts clear of the one before, so the
# single pins of the south edge show at all. The bands of an edge are then
# centred on its pins again.
set min_band 5
set band_depth 7
set west_x [expr {round([px [lindex $area 0]]) - 1}]
set east_x [expr {round([px [lindex $area 2]]) + 1}]
set south_y [expr {round([py [lindex $area 1]]) + 1}]
set south_places {}
dict for {edge edge_pins} $pins {
    set runs {}
    foreach pin [lsort -real -index 0 $edge_pins] {
        lassign $pin first last group
        if {[llength $runs] && [lindex $runs end 2] eq $group} {
            lset runs end 1 [expr {max([lindex $runs end 1], $last)}]
        } else {
            lappend runs [list $first $last $group]
        }
    }
    set bands {}
    set end -1e9
    foreach run $runs {
        lassign $run first last group
        set start [expr {max($first, $end + 1)}]
        set end [expr {$start + max($last - $first, $min_band)}]
        lappend bands [list $start $end $group]
    }
    set shift [expr {round(([lindex $runs 0 0] + [lindex $runs end 1] - [lindex $bands 0 0] - $end) / 2)}]
    foreach band $bands {
        lassign $band first last group
        set first [expr {round($first) + $shift}]
        set last [expr {round($last) + $shift}]
        switch $edge {
            west { set box "[expr {$west_x - $band_depth}],$first $west_x,$last" }
            east { set box "$east_x,$first [expr {$east_x + $band_depth}],$last" }
            south {
                set box "$first,$south_y $last,[expr {$south_y + $band_depth}]"
                if {![dict exists $south_places $group]} {
                    dict set south_places $group [expr {($first + $last) / 2}]
                }
            }
        }
        lappend draw -fill [dict get $pin_colours $group] -stroke none -draw "rectangle $box"
    }
}

# Names
# Text is placed by its centre, as an offset from the picture's centre.
proc centre_offset {x y} {
    format %+d%+d [expr {round($x - $::width / 2.0)}] [expr {round($y - $::height / 2.0)}]
}

lappend draw -font DejaVu-Sans -gravity Center -stroke none -pointsize 11 -fill #e8ecf4
foreach {x y label} $labels {
    lappend draw -annotate [centre_offset $x $y] $label
}

set die_middle_x [px [expr {([lindex $area 0] + [lindex $area 2]) / 2}]]
set die_middle_y [py [expr {([lindex $area 1] + [lindex $area 3]) / 2}]]
lappend draw -pointsize 12 -fill [dict get $pin_colours mac] \
    -annotate 270x270[centre_offset [expr {$west_x - $band_depth - 9}] $die_middle_y] MAC
lappend draw -fill [dict get $pin_colours pcs] \
    -annotate 90x90[centre_offset [expr {$east_x + $band_depth + 9}] $die_middle_y] PCS

# The south names stand apart from the pin cluster, each with a line to
# its band.
set label_y [expr {$south_y + $band_depth + 18}]
foreach {group name offset} {fabric AHB -70 interrupt irq -26 clocks {clk, rst} 22 scan scan 70} {
    set x [expr {$die_middle_x + $offset}]
    set colour [dict get $pin_colours $group]
    lappend draw -fill $colour -annotate [centre_offset $x $label_y] $name
    lappend draw -stroke $colour -draw "line [dict get $south_places $group],[expr {$south_y + $band_depth + 1}] \
        [expr {round($x)}],[expr {$label_y - 7}]" -stroke none
}

# Picture
# The colours are mapped onto those of the cell layer and the drawing's
# own. Left to choose 64 colours itself, the quantizer merged the short pin
# bands into the greys.
set drawing_colours [list #000000 #101010 #9a9a9a #787878 #26324a #b8c4dc #e8ecf4 {*}[dict values $pin_colours]]
set swatches [lmap colour $drawing_colours { string cat xc: $colour }]
exec convert $work/cells.png -unique-colors ( -size 1x1 {*}$swatches +append ) +append $work/palette.png
exec convert -size ${width}x${height} xc:#000000 $work/cells.png -geometry +${side_margin}+${top_margin} \
    -composite {*}$draw +dither -remap $work/palette.png PNG8:$build/overview.png

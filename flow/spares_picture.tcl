# Map of the spare cells on the routed block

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

proc centre {inst} {
    set box [$inst getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Spare gates by cluster, spare flops with their leaves
set clusters {}
set flops {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_(\w+)_\d+$} [$inst getName] -> cluster kind]} continue
    if {$kind eq "tie"} continue
    if {$kind ne "flop"} {
        dict lappend clusters $cluster [centre $inst]
        continue
    }
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
        error "[$inst getName] has no clock driver"
    }
    set leaf [$driver getInst]
    lassign [centre $inst] x y
    lassign [centre $leaf] leaf_x leaf_y
    lappend flops [list $x $y] [list $leaf_x $leaf_y]
    puts [format "flop %s leaf %s %.1f um" [$inst getName] [$leaf getName] [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]]
}
if {[dict size $clusters] == 0 || [llength $flops] == 0} {
    error "no spare cells in $build/final.def"
}

# Cell render
# Only the logic cells are drawn, without nets, pins or physical cells.
set resolution 0.125
set area [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
set work $build/spares_map
file mkdir $work

set hidden {Nets/Signal Nets/Power Nets/Ground Nets/Clock Nets/Reset Nets/Scan {Nets/Tie off} Nets/Analog
    Instances/Macro {Instances/Physical/Fill cell} Instances/Physical/Welltap Instances/Physical/Endcap
    Instances/Physical/Antenna Instances/Physical/Cover Instances/Physical/Bump Instances/Physical/Other
    Misc/Instances/Names Misc/Instances/Pins Misc/Instances/Blockages {Misc/Scale bar} Misc/Regions
    {Shape Types/Pins} {Shape Types/Pin Names} Blockages/Placement Blockages/Routing}
set options {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        lappend options -display_option [list Layers/[$layer getName] false]
    }
}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
save_image {*}$options -area $area -resolution $resolution $work/neutral.png

# Picture geometry
set width 760
set margin 10
set legend_height 30
set die_width [expr {$width - 2 * $margin}]
set scale [expr {$die_width / ([lindex $area 2] - [lindex $area 0])}]
set die_height [expr {round($scale * ([lindex $area 3] - [lindex $area 1]))}]
set height [expr {2 * $margin + $die_height + $legend_height}]

proc px {x} {
    expr {round($::margin + ($x - [lindex $::area 0]) * $::scale)}
}

proc py {y} {
    expr {round($::margin + ([lindex $::area 3] - $y) * $::scale)}
}

proc point {x y} {
    format %d,%d [px $x] [py $y]
}

# Text is placed by its centre, as an offset from the picture's centre.
proc centre_offset {x y} {
    format %+d%+d [expr {round($x - $::width / 2.0)}] [expr {round($y - $::height / 2.0)}]
}

# Cell layer
# A faint grey, so that the markers stand out. It is held to 16 colours.
set size ${die_width}x${die_height}!
exec convert -size $size xc:#101010 ( -size $size xc:#404040 ( $work/neutral.png -colorspace gray -resize $size \
    -level 0,70% ) -alpha off -compose CopyOpacity -composite ) -compose Over -composite \
    +dither -colors 16 -depth 8 $work/cells.png

# Outlines and macros
source $::env(FLOW_DIR)/picture_macros.tcl
lassign [outline_and_macros $block $area $core] draw labels
lappend draw -font DejaVu-Sans -gravity Center -stroke none -pointsize 11 -fill #8890a0
foreach {x y label} $labels {
    lappend draw -annotate [centre_offset $x $y] $label
}

# Spare flops and their leaves
# The flops sit within a few microns of their leaf buffers, so the leaf is
# drawn as a white dot on top of the flop's square and the line between
# them shows only where they stand apart.
proc square {x y half} {
    format "rectangle %d,%d %d,%d" [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
}

set flop_colour #40d8ff
set leaf_colour #ffffff
lappend draw -stroke $flop_colour -strokewidth 1
foreach {flop leaf} $flops {
    lappend draw -draw "line [point {*}$flop] [point {*}$leaf]"
}
lappend draw -stroke none
foreach {flop leaf} $flops {
    lappend draw -fill $flop_colour -draw [square [px [lindex $flop 0]] [py [lindex $flop 1]] 2]
    lappend draw -fill $leaf_colour -draw [square [px [lindex $leaf 0]] [py [lindex $leaf 1]] 1]
}

# Cluster centroids
set cluster_colour #ffb020
set radius 8
set markers {}
dict for {cluster centres} $clusters {
    set sum_x 0.0
    set sum_y 0.0
    foreach position $centres {
        lassign $position x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $centres]}]
    set y [expr {$sum_y / [llength $centres]}]
    puts [format "cluster %s %d gates at %.1f %.1f um" $cluster [llength $centres] $x $y]
    lappend markers [px $x] [py $y] [scan $cluster %d]
}
lappend draw -fill $cluster_colour -stroke #101010
foreach {x y number} $markers {
    lappend draw -draw "circle $x,$y [expr {$x + $radius}],$y"
}
lappend draw -stroke none -fill #101010 -font DejaVu-Sans-Bold -pointsize 9
foreach {x y number} $markers {
    lappend draw -annotate [centre_offset $x [expr {$y + 1}]] $number
}

# Legend
set legend_y [expr {$height - $legend_height / 2}]
set x 30
lappend draw -fill $cluster_colour -stroke #101010 -draw "circle $x,$legend_y [expr {$x + $radius}],$legend_y"
lappend draw -gravity West -stroke none -font DejaVu-Sans -pointsize 11 -fill #e8ecf4 \
    -annotate [format +%d%+d [expr {$x + 14}] [expr {$legend_y - $height / 2}]] "spare gate cluster, at its centroid"
set x 320
lappend draw -stroke $flop_colour -draw "line $x,$legend_y [expr {$x + 12}],$legend_y" -stroke none \
    -fill $flop_colour -draw [square $x $legend_y 2] -fill $leaf_colour -draw [square [expr {$x + 12}] $legend_y 1]
lappend draw -fill #e8ecf4 -annotate [format +%d%+d [expr {$x + 20}] [expr {$legend_y - $height / 2}]] \
    "spare flop and its clock leaf"

# Picture
# The colours are mapped onto those of the cell layer and the drawing's
# own, which keeps the picture within 64.
set drawing_colours [list #000000 #101010 #9a9a9a #787878 #26324a #b8c4dc #8890a0 #e8ecf4 \
    $flop_colour $leaf_colour $cluster_colour]
set swatches [lmap colour $drawing_colours { string cat xc: $colour }]
exec convert $work/cells.png -unique-colors ( -size 1x1 {*}$swatches +append ) +append $work/palette.png
exec convert -size ${width}x${height} xc:#000000 $work/cells.png -geometry +${margin}+${margin} \
    -composite {*}$draw +dither -remap $work/palette.png PNG8:$build/spares_map.png

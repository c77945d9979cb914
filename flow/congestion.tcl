# Global-route congestion over the macro rows of a placed database: the
# router's congestion report, a picture of the congestion map, and the worst
# overflow of a GCell that touches a macro row. Exits 1 on any overflow there.
#
# CONGESTION_DB names the database (.odb, or .def), CONGESTION_DIR the
# output folder. make check-congestion-bad routes a copy of the placed
# database whose signal layers are cut to M2 to M4, which must overflow.

set platform $::env(PLATFORM_DIR)
set out $::env(CONGESTION_DIR)
file mkdir $out

proc check_fail {message} {
    puts "congestion check: FAIL: $message"
    exit 1
}

set database $::env(CONGESTION_DB)
if {![file exists $database]} {
    check_fail "no database $database"
}
if {[file extension $database] eq ".def"} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    read_lef $platform/lef/fakeram7_256x256.lef
    read_def $database
} else {
    read_db $database
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Layers and adjustments as in the global routing stage
# The top signal layer is the one that the floorplan set in the database
# (M7); a DEF carries none, so it gets M7.
set top_layer M7
if {[file extension $database] ne ".def"} {
    set layer [[ord::get_db_tech] findRoutingLayer [$block getMaxRoutingLayer]]
    if {$layer eq "NULL"} {
        check_fail "$database sets no top routing layer"
    }
    set top_layer [$layer getName]
}
puts "signal layers M2 to $top_layer"
set_routing_layers -signal M2-$top_layer -clock M2-$top_layer
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
if {$top_layer ni {M2 M3}} {
    set_global_routing_layer_adjustment M4 0.1
}
if {$top_layer ni {M2 M3 M4}} {
    set_global_routing_layer_adjustment M5-$top_layer 0.0
}

# The router writes its report only when congestion is left, so with no
# report the total of its final summary must read zero.
set report $out/congestion.rpt
file delete $report
with_output_to_variable routing { global_route -allow_congestion -verbose -congestion_report_file $report }
puts $routing
set left ""
regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $routing -> left
if {![file exists $report]} {
    if {$left eq ""} {
        check_fail "the router wrote no congestion report and no final summary"
    }
    if {$left != 0} {
        check_fail "the router wrote no congestion report, but its summary shows $left"
    }
}

# Macro rows
# A row is the box around the macros that stand at one height.
set rows {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set key [$box yMin]
    if {[dict exists $rows $key]} {
        lassign [dict get $rows $key] x1 y1 x2 y2
        dict set rows $key [list [expr {min($x1, [$box xMin])}] $y1 [expr {max($x2, [$box xMax])}] $y2]
    } else {
        dict set rows $key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {[dict size $rows] == 0} {
    check_fail "no macros in $database"
}
foreach {key box} $rows {
    puts [format "macro row %.1f to %.1f um wide, %.1f to %.1f um high" \
        {*}[lmap value [list [lindex $box 0] [lindex $box 2] [lindex $box 1] [lindex $box 3]] {expr {double($value) / $dbu}}]]
}

# Overflow
# The report lists each congested GCell edge with its box in microns, its
# capacity, usage and overflow (congestion).
set text ""
if {[file exists $report]} {
    set stream [open $report]
    set text [read $stream]
    close $stream
}
set cells {}
foreach {match overflow x1 y1 x2 y2} [regexp -all -inline \
        {congestion:\s*(-?\d+)\s*\n\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $text] {
    lappend cells [list $overflow $x1 $y1 $x2 $y2]
}
set listed [regexp -all {violation type} $text]
if {[llength $cells] != $listed} {
    check_fail "read [llength $cells] of the $listed entries of the congestion report"
}
# A GCell counts when its middle lies over a row. The rows stand on the
# core's edge, so the GCells of the pin strips beside them only touch them.
set in_rows 0
set worst 0
foreach cell $cells {
    lassign $cell overflow x1 y1 x2 y2
    set x [expr {($x1 + $x2) / 2.0}]
    set y [expr {($y1 + $y2) / 2.0}]
    foreach {key box} $rows {
        lassign [lmap value $box {expr {double($value) / $dbu}}] rx1 ry1 rx2 ry2
        if {$x > $rx1 && $x < $rx2 && $y > $ry1 && $y < $ry2} {
            incr in_rows
            set worst [expr {max($worst, $overflow)}]
            break
        }
    }
}

# Picture
# The router draws no picture, so the map is written here as a PNG at two
# pixels a micron: macros grey, congested GCells red, darker with more
# overflow.
proc png_chunk {type data} {
    return "[binary format I [string length $data]]$type$data[binary format I [zlib crc32 $type$data]]"
}

set die [$block getDieArea]
set scale 2.0
set width [expr {int(ceil([$die dx] * $scale / $dbu))}]
set height [expr {int(ceil([$die dy] * $scale / $dbu))}]
set white [binary format c3 {-1 -1 -1}]
set image {}
for {set y 0} {$y < $height} {incr y} {
    lappend image [string repeat $white $width]
}
proc paint {x1 y1 x2 y2 colour} {
    global image scale width height
    set left [expr {max(0, int($x1 * $scale))}]
    set right [expr {min($width - 1, int(ceil($x2 * $scale)) - 1)}]
    set bottom [expr {max(0, int($y1 * $scale))}]
    set top [expr {min($height - 1, int(ceil($y2 * $scale)) - 1)}]
    if {$right < $left} {
        set right $left
    }
    set run [string repeat $colour [expr {$right - $left + 1}]]
    for {set y $bottom} {$y <= $top} {incr y} {
        set row [expr {$height - 1 - $y}]
        lset image $row [string replace [lindex $image $row] [expr {3 * $left}] [expr {3 * $right + 2}] $run]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        paint {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}] \
            [binary format c3 {-76 -76 -76}]
    }
}
foreach cell $cells {
    lassign $cell overflow x1 y1 x2 y2
    set fade [expr {max(0, 200 - 40 * $overflow)}]
    paint $x1 $y1 $x2 $y2 [binary format c3 [list -1 $fade $fade]]
}
set raw ""
foreach row $image {
    append raw "\x00" $row
}
set picture $out/congestion.png
set stream [open $picture wb]
puts -nonewline $stream "\x89PNG\r\n\x1a\n"
puts -nonewline $stream [png_chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
puts -nonewline $stream [png_chunk IDAT [zlib compress $raw]]
puts -nonewline $stream [png_chunk IEND ""]
close $stream

puts "congested GCell edges: [llength $cells] in all, $in_rows over the macro rows"
puts "worst overflow over the macro rows: $worst"
if {[file exists $report]} {
    puts "report $report, picture $picture"
} else {
    puts "report none (no congestion left), picture $picture"
}
if {$worst > 0} {
    check_fail "overflow $worst over the macro rows"
}
puts "congestion check: pass"

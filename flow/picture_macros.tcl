# Die and core outlines and the labelled macros, drawn for the pictures of the
# documents. The caller defines microns, px, py and point.

proc outline_and_macros {block area core} {
    set draw [list -fill none -stroke #9a9a9a -draw "rectangle [point {*}[lrange $area 0 1]] [point {*}[lrange $area 2 3]]"]
    lappend draw -stroke #787878 -draw "rectangle [point [microns [$core xMin]] [microns [$core yMin]]] \
        [point [microns [$core xMax]] [microns [$core yMax]]]"

    set labels {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x1 [microns [$box xMin]]
        set y1 [microns [$box yMin]]
        set x2 [microns [$box xMax]]
        set y2 [microns [$box yMax]]
        lappend draw -fill #26324a -stroke #b8c4dc -draw "rectangle [point $x1 $y1] [point $x2 $y2]"
        if {![regexp {u_(replay|group)_buffer\.u_bank(\d)_(high|low)} [$inst getName] -> unit bank half]} {
            error "macro [$inst getName] has no label"
        }
        lappend labels [px [expr {($x1 + $x2) / 2}]] [py [expr {($y1 + $y2) / 2}]] "$unit\nbank $bank\n$half"
    }
    list $draw $labels
}

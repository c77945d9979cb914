# Spare-cell clusters with their ties on the flow's routed database. Only
# the new and changed nets are routed again.

source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/spares_plan.tcl

read_db $::env(SPARES_START)
source $platform/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set rules $platform/rcx_patterns.rules
set_extraction_rules_file $rules

extract_parasitics -for_timing -ext_model_file $rules
set ::clock_tree_built 1
read_constraints $::env(SDC)
add_shift_mode
stage_reports spares_before

# Start state, for the change report
set start_master {}
set start_place {}
set start_wire {}
foreach inst [$block getInsts] {
    dict set start_master [$inst getName] [[$inst getMaster] getName]
    dict set start_place [$inst getName] [$inst getLocation]
}
foreach net [$block getNets] {
    set wire [$net getWire]
    dict set start_wire [$net getName] [expr {$wire eq "NULL" ? 0 : [$wire length]}]
}

proc fail {message} {
    error "spares: $message"
}

proc master {inst} {
    [$inst getMaster] getName
}

proc is_repeater {inst} {
    regexp {^(BUF|INV|HB)} [master $inst]
}

proc distance {x1 y1 x2 y2} {
    expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

set touched {}
proc touch {args} {
    global touched
    foreach net $args {
        dict set touched [$net getName] $net
    }
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        fail "[master $inst] has no pin $pin"
    }
    $iterm connect $net
    touch $net
}

proc add_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        fail "could not create net $name"
    }
    touch $net
    return $net
}

proc add_cell {master_name name x y} {
    global db block added
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        fail "no cell $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} {
        fail "could not create $name"
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend added $inst
    return $inst
}

# Clock trees
# A flop's tree is the gate or mux above its leaf, through the buffers.
proc tree_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set cell [$driver getInst]
        if {![is_repeater $cell]} {
            return [$cell getName]
        }
        set net [[$cell findITerm A] getNet]
    }
}

set leaves {}
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} continue
    set sink ""
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [master [$iterm getInst]]]} {
            set sink [$iterm getInst]
            break
        }
    }
    if {$sink eq ""} continue
    lassign [[$driver getInst] getLocation] x y
    lappend leaves [list $net [tree_of $sink] $x $y]
}
puts "spares: [llength $leaves] clock leaves with flops"

# Scan chains
# Each chain is traced from its scan_out back to its scan_in, through
# repeaters and lockup latches. A link is a pair of neighbouring scan flops.
set chain_of {}
set chain_length {}
set links {}
for {set chain 0} {$chain < 16} {incr chain} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set order {}
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[string match SDFH* [master $inst]]} {
            set order [linsert $order 0 $inst]
            set net [[$inst findITerm SI] getNet]
        } elseif {[string match DLL* [master $inst]]} {
            set order [linsert $order 0 $inst]
            set net [[$inst findITerm D] getNet]
        } elseif {[is_repeater $inst]} {
            set net [[$inst findITerm A] getNet]
        } else {
            fail "chain $chain passes [$inst getName] ([master $inst])"
        }
    }
    if {[llength [$net getBTerms]] == 0 || [[lindex [$net getBTerms] 0] getName] ne "scan_in\[$chain\]"} {
        fail "chain $chain does not start at scan_in\[$chain\]"
    }
    set flops 0
    foreach inst $order {
        if {[string match SDFH* [master $inst]]} {
            dict set chain_of [$inst getName] $chain
            incr flops
        }
    }
    dict set chain_length $chain $flops
    for {set index 1} {$index < [llength $order]} {incr index} {
        set from [lindex $order [expr {$index - 1}]]
        set to [lindex $order $index]
        if {[string match SDFH* [master $from]] && [string match SDFH* [master $to]]} {
            lappend links [list $from $to [tree_of $from]]
        }
    }
}
puts "spares: chains of [join [dict values $chain_length] { }] flops"

# A tree has room for one more flop while a link of it is free on a chain
# under the limit, counting the flops already picked for the cluster.
proc tree_has_room {tree picked} {
    global links used_links chain_of chain_length spare_chain_limit
    set taken [llength [lsearch -all -index 1 -exact $picked $tree]]
    set free_links {}
    foreach link $links {
        lassign $link from to link_tree
        if {$link_tree ne $tree || [$to getName] in $used_links} continue
        dict incr free_links [dict get $chain_of [$to getName]]
    }
    set free 0
    dict for {chain count} $free_links {
        incr free [expr {max(0, min($count, $spare_chain_limit - [dict get $chain_length $chain]))}]
    }
    return [expr {$free > $taken}]
}

# A flop joins the chain link of its own tree that adds the least wire. The
# link's second flop takes the new flop's output, and the new flop its scan
# input and enable.
set used_links {}
set inserted {}
set stitched {}
proc stitch {flop tree} {
    global links used_links chain_of chain_length spare_chain_limit inserted
    lassign [$flop getLocation] x y
    set best ""
    foreach link $links {
        lassign $link from to link_tree
        if {$link_tree ne $tree || [$to getName] in $used_links} continue
        set chain [dict get $chain_of [$to getName]]
        if {[dict get $chain_length $chain] >= $spare_chain_limit} continue
        lassign [$from getLocation] from_x from_y
        lassign [$to getLocation] to_x to_y
        set cost [expr {[distance $from_x $from_y $x $y] + [distance $x $y $to_x $to_y] - [distance $from_x $from_y $to_x $to_y]}]
        if {$best eq "" || $cost < $best_cost} {
            set best $link
            set best_cost $cost
        }
    }
    if {$best eq ""} {
        fail "no chain link of $tree takes [$flop getName]"
    }
    lassign $best from to
    lappend used_links [$to getName]
    set chain [dict get $chain_of [$to getName]]
    dict incr chain_length $chain
    dict set chain_of [$flop getName] $chain
    dict incr inserted $chain
    lappend ::stitched [list $chain [$from getName] [$flop getName] [$to getName]]

    set scan_input [[$to findITerm SI] getNet]
    set enable [[$to findITerm SE] getNet]
    set output [[$flop findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [add_net "[$flop getName]_scan"]
        connect $flop QN $output
    }
    [$to findITerm SI] disconnect
    connect $flop SI $scan_input
    connect $to SI $output
    connect $flop SE $enable
    touch $scan_input $output $enable
    puts [format "spares: %s in chain %d between %s and %s" [$flop getName] $chain [$from getName] [$to getName]]
}

# Edit
# Fillers make room, and the incremental router follows every edit from
# here on.
remove_fillers
global_route -start_incremental
set added {}

# Cluster points
# Columns sit in the middle of the side columns and of the channels
# between macros, rows at a quarter and three quarters of each macro band
# and in the middle of the band between them, which also takes points
# halfway between the columns.
set core [$block getCoreArea]
set halo [expr {2 * $dbu}]
set spans_x {}
set spans_y {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend spans_x [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}]]
    lappend spans_y [list [expr {[$box yMin] - $halo}] [expr {[$box yMax] + $halo}]]
}
proc gaps {spans low high} {
    set spans [lsort -unique $spans]
    set gaps {}
    set edge $low
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span from to
        if {$from > $edge} {
            lappend gaps [list $edge $from]
        }
        set edge [expr {max($edge, $to)}]
    }
    if {$high > $edge} {
        lappend gaps [list $edge $high]
    }
    return $gaps
}
set columns {}
foreach gap [gaps $spans_x [$core xMin] [$core xMax]] {
    lassign $gap from to
    lappend columns [expr {($from + $to) / 2}]
}
set bands [lsort -unique $spans_y]
set middle [gaps $spans_y [$core yMin] [$core yMax]]
if {[llength $bands] != 2 || [llength $middle] != 1 || [llength $columns] != 5} {
    fail "the macros do not form two bands in four columns"
}
set points {}
foreach band $bands {
    lassign $band from to
    set from [expr {max($from, [$core yMin])}]
    set to [expr {min($to, [$core yMax])}]
    foreach share {0.25 0.75} {
        set y [expr {round($from + $share * ($to - $from))}]
        foreach x $columns {
            lappend points [list $x $y]
        }
    }
}
lassign [lindex $middle 0] from to
set y [expr {($from + $to) / 2}]
for {set index 0} {$index < [llength $columns]} {incr index} {
    lappend points [list [lindex $columns $index] $y]
    if {$index + 1 < [llength $columns]} {
        lappend points [list [expr {([lindex $columns $index] + [lindex $columns [expr {$index + 1}]]) / 2}] $y]
    }
}
set points [lsort -integer -index 1 [lsort -integer -index 0 $points]]
if {[llength $points] != $spare_clusters} {
    fail "[llength $points] cluster points, plan $spare_clusters"
}
puts "spares: [llength $points] clusters"

# Clusters
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set report [open $reports/spares_placed.txt w]
set cluster 0
foreach point $points {
    lassign $point x y
    set x [expr {$x - $x % $site_width}]
    set y [expr {$y - $y % $row_height}]
    set tag [format %02d $cluster]
    set inputs {}
    dict for {kind count} $spare_mix {
        for {set index 0} {$index < $count} {incr index} {
            set cell [add_cell ${kind}_ASAP7_75t_$spare_vt spare_${tag}_${kind}_$index $x $y]
            foreach iterm [$cell getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend inputs $iterm
                }
            }
            puts $report "$tag $kind [$cell getName]"
        }
    }

    # Flops by the nearest leaves, of different trees where one lies near
    set order [lsort -integer -index end [lmap leaf $leaves {
        lassign $leaf net tree leaf_x leaf_y
        list {*}$leaf [distance $x $y $leaf_x $leaf_y]
    }]]
    set picked {}
    set trees {}
    foreach leaf $order {
        if {[llength $picked] == $spare_flops} break
        lassign $leaf net tree leaf_x leaf_y reach
        if {$tree in $trees || $reach > $spare_tree_reach * $dbu || ![tree_has_room $tree $picked]} continue
        lappend picked $leaf
        lappend trees $tree
    }
    foreach leaf $order {
        if {[llength $picked] == $spare_flops} break
        if {$leaf ni $picked && [tree_has_room [lindex $leaf 1] $picked]} {
            lappend picked $leaf
        }
    }
    set flop_inputs {}
    set index 0
    foreach leaf $picked {
        lassign $leaf net tree leaf_x leaf_y
        set flop [add_cell ${spare_flop}_ASAP7_75t_$spare_vt spare_${tag}_flop_$index $leaf_x $leaf_y]
        connect $flop CLK $net
        stitch $flop $tree
        lappend flop_inputs [$flop findITerm D]
        puts $report "$tag flop [$flop getName] [$net getName] $tree"
        incr index
    }

    # Ties, one for the flops' data and one for each group of gate inputs
    set groups [list $flop_inputs]
    for {set start 0} {$start < [llength $inputs]} {incr start $spare_tie_inputs} {
        lappend groups [lrange $inputs $start [expr {$start + $spare_tie_inputs - 1}]]
    }
    set index 0
    foreach group $groups {
        set sum_x 0
        set sum_y 0
        foreach iterm $group {
            lassign [[$iterm getInst] getLocation] pin_x pin_y
            incr sum_x $pin_x
            incr sum_y $pin_y
        }
        set tie_x [expr {$sum_x / [llength $group]}]
        set tie_y [expr {$sum_y / [llength $group]}]
        set tie [add_cell TIELOx1_ASAP7_75t_$spare_vt spare_${tag}_tie_$index \
            [expr {$tie_x - $tie_x % $site_width}] [expr {$tie_y - $tie_y % $row_height}]]
        set net [add_net spare_${tag}_low_$index]
        connect $tie L $net
        foreach iterm $group {
            $iterm connect $net
        }
        puts $report "$tag tie [$tie getName] [llength $group]"
        incr index
    }
    incr cluster
}
close $report

# Spare gates and ties stay as they are through the repair.
foreach inst $added {
    if {[string match spare_* [$inst getName]] && ![string match *_flop_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# Placement
# Every other cell is locked while the detailed placer makes the new ones
# legal in the nearest free sites.
set locked {}
foreach inst [$block getInsts] {
    if {$inst in $added || [$inst getPlacementStatus] in {LOCKED FIRM COVER}} continue
    lappend locked [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach entry $locked {
    lassign $entry inst status
    $inst setPlacementStatus $status
}
check_placement -verbose

# Routing of the touched nets
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $reports/spares_drc.rpt -verbose 1

# Timing repair, in a hook of the tool settings; it reroutes what it changes.
source $::env(ECO_REPAIR_HOOK)

set fill_cells {}
foreach vt {L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fill_cells
global_connect

# Checks
check_placement -verbose
detailed_route -check_only -output_drc $reports/spares_drc_check.rpt -verbose 1
set antennas [check_antennas -report_file $reports/spares_antenna.txt]
puts "antenna violations $antennas"

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# Scan report: the start's chains with the inserted flops counted
set in [open $::env(SPARES_START_CHAINS)]
set out [open $reports/scan_chains.tsv w]
puts $out [gets $in]
while {[gets $in line] >= 0} {
    set fields [split $line \t]
    set chain [lindex $fields 0]
    if {[dict exists $inserted $chain]} {
        lset fields 2 [expr {[lindex $fields 2] + [dict get $inserted $chain]}]
    }
    puts $out [join $fields \t]
}
close $in
close $out

set out [open $reports/spares_links.txt w]
puts $out "chain\tfrom\tflop\tto"
foreach link $stitched {
    puts $out [join [lmap name $link { string map {\\ {}} $name }] \t]
}
close $out

# Changes against the start, fill and taps aside
proc is_fill {master_name} {
    regexp {^(TAPCELL|FILLER|DECAP)} $master_name
}
set lines {}
set counts {added 0 removed 0 resized 0 moved 0}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[is_fill [master $inst]]} continue
    if {![dict exists $start_master $name]} {
        dict incr counts added
        lappend lines "added $name [master $inst]"
    } elseif {[dict get $start_master $name] ne [master $inst]} {
        dict incr counts resized
        lappend lines "resized $name [dict get $start_master $name] [master $inst]"
    } elseif {[dict get $start_place $name] ne [$inst getLocation]} {
        dict incr counts moved
        lappend lines "moved $name"
    }
}
dict for {name master_name} $start_master {
    if {[is_fill $master_name] || [$block findInst $name] ne "NULL"} continue
    dict incr counts removed
    lappend lines "removed $name $master_name"
}
set rerouted 0
foreach net [$block getNets] {
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0 : [$wire length]}]
    if {![dict exists $start_wire [$net getName]] || [dict get $start_wire [$net getName]] != $length} {
        incr rerouted
        lappend lines "rerouted [$net getName]"
    }
}
set summary "cells added [dict get $counts added] removed [dict get $counts removed] resized [dict get $counts resized] moved [dict get $counts moved], nets rerouted $rerouted, nets touched [dict size $touched]"
puts "spares: $summary"
set out [open $reports/spares_changes.txt w]
puts $out $summary
puts $out [join $lines \n]
close $out

extract_parasitics -for_timing -ext_model_file $rules
stage_reports spares

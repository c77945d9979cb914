# Clock tree of balonne_llr: the clk_port trunk from the south pin to the
# seven regional gates, the trees below the gates, the ungated leaves and the
# hclk tree, then timing repair at both corners on the propagated clocks.

source $::env(FLOW_DIR)/corners.tcl

read_db $build/place.odb
read_constraints $::env(SDC)
source $platform/setRC.tcl

# With the extraction rules read, wire estimates foretell extraction. The
# clock wires are priced by the layers that they will be routed on, so the
# latencies that the tree is tuned to are those of the routed layout.
set_extraction_rules_file $platform/rcx_patterns.rules

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]

# The clock cells are SLVT: they take the tree to the window with fewer
# levels and vary less between regions. The regional gates are taken to a
# stronger SLVT gate too, which brings every gated sink about 10 ps earlier;
# with the synthesized LVT gates, one layout put 45 sinks up to 4 ps over
# the window.
set trunk_cell BUFx12f_ASAP7_75t_SL
set hub_cell BUFx16f_ASAP7_75t_SL
set branch_cell BUFx12f_ASAP7_75t_SL
set pad_cell BUFx4f_ASAP7_75t_SL
set gate_cell ICGx2_ASAP7_75t_SL

# The estimate puts the registers 10 to 20 ps later than extraction does
# once the layout is routed, but the trees that end among the north macros
# up to 12 ps earlier (six layouts of this block). Aimed at 318 ps here, one
# layout's sinks came to 275.5 to 320.2 ps routed. Aimed at 325 ps, a layout
# whose trees spread over 52 ps routed put 11 replay hold registers at the
# north edge 0.4 ps past the window, with a routed mean of 316.8 ps, so the
# aim is 318 ps again.
set target_latency 318.0

proc microns {value} {
    expr {double($value) / $::dbu}
}

proc pin_place {iterm} {
    set box [$iterm getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {name pin} {
    [[$::block findInst $name] findITerm $pin] getNet
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc full_pin {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# A buffer beside a held clock cell: the held cell is freed for the
# insertion and held again, with the new buffer.
proc insert_beside_held {held cell name location args} {
    unset_dont_touch [get_cells [$held getName]]
    set new [insert_buffer -buffer_cell $cell {*}$args -location $location -buffer_name $name -net_name $name]
    set_dont_touch [get_cells [list [$held getName] [$new getName]]]
    return $new
}

# Root muxes
# Each root mux sits right above its clock pin, so the pin's wire is short.
# The clk_port mux is taken to SLVT, as the rest of the trunk.
[$block findInst u_mux_port.u_mux] swapMaster [[ord::get_db] findMaster AO22x2_ASAP7_75t_SL]
foreach {mux port} {u_mux_port.u_mux clk_port u_mux_fabric.u_mux hclk} {
    set bterm [$block findBTerm $port]
    set box [$bterm getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    place_inst -name $mux -location [list $x [expr {$core_bottom + 0.3}]] -status PLACED
}

# Regional gates in the middle of the box around the sinks they drive,
# which keeps the longest branch of each tree short. Placed at the centroid,
# a gate whose sinks spread over the die width sat up to 166 um from its far
# sinks, and that tree set the latency that the others were padded to. A
# middle that falls on a macro is moved to the nearer side of it.
set halo 2.0
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[microns [$box xMin]] - $halo}] [expr {[microns [$box yMin]] - $halo}] \
            [expr {[microns [$box xMax]] + $halo}] [expr {[microns [$box yMax]] + $halo}]]
    }
}

proc clear_of_macros {x y} {
    foreach box $::macro_boxes {
        lassign $box x1 y1 x2 y2
        if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
            set x [expr {$x - $x1 < $x2 - $x ? $x1 - 1.0 : $x2 + 1.0}]
        }
    }
    list $x $y
}

set gates {u_gate_framer u_gate_replay0 u_gate_replay1 u_gate_checker u_gate_group0 u_gate_group1 u_gate_repair}
set gated_nets {}
set gate_places {}
set macro_clocks {}
foreach gate $gates {
    set net [output_net $gate.u_icg GCLK]
    lappend gated_nets [$net getName]
    set sinks [net_loads $net]
    set xs {}
    set ys {}
    foreach iterm $sinks {
        lassign [pin_place $iterm] x y
        lappend xs $x
        lappend ys $y
        if {[[[$iterm getInst] getMaster] isBlock]} {
            dict set macro_clocks [[$iterm getInst] getName] $gate
        }
    }
    set middle [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]]
    set place [clear_of_macros {*}$middle]
    dict set gate_places $gate $place
    place_inst -name $gate.u_icg -location $place -status PLACED
    [$block findInst $gate.u_icg] swapMaster [[ord::get_db] findMaster $gate_cell]
    puts [format "gate %-16s %5d sinks, middle %6.1f %6.1f, placed at %6.1f %6.1f" $gate [llength $sinks] {*}$middle {*}$place]
}

# Trunk
# The trunk climbs from the root mux up the gap between the group-buffer
# banks to a hub in the middle band. The hub feeds one branch buffer per
# gate, halfway along, so that every branch has the same stages and only its
# wire differs. The stage above the hub is a delay that is set once the
# trees below the gates are known.
set clock_net [output_net u_mux_port.u_mux Y]
set south_top [expr {$core_bottom + 84.0}]
set hub_y [expr {$south_top + 21.0}]
set trunk {}
set root [insert_buffer -buffer_cell $trunk_cell -net [$clock_net getName] \
    -location [list $die_middle [expr {$core_bottom + 2.0}]] -buffer_name clk_trunk -net_name clk_trunk]
set hub [insert_buffer -buffer_cell $hub_cell -net [[$root findITerm Y] getNet] \
    -location [list $die_middle $hub_y] -buffer_name clk_hub -net_name clk_hub]
lappend trunk $root $hub
set hub_net [[$hub findITerm Y] getNet]

set branches {}
foreach gate $gates {
    lassign [dict get $gate_places $gate] x y
    set middle [list [expr {($die_middle + $x) / 2.0}] [expr {($hub_y + $y) / 2.0}]]
    set branch [insert_buffer -buffer_cell $branch_cell -load_pins [list $gate.u_icg/CLK] -location $middle \
        -buffer_name clk_branch_$gate -net_name clk_branch_$gate]
    lappend trunk $branch
    dict set branches $gate $branch
}

# Ungated leaves
# Gate-enable flops, synchronizers and the reset synchronizer hang on the
# hub by a branch buffer and a second buffer in place of a gate; the tree
# builder builds below that.
set leaves [lmap iterm [net_loads $hub_net] { full_pin $iterm }]
set leaves [lsearch -all -inline -not $leaves "clk_branch_*"]
puts "ungated leaves: [llength $leaves]"
set leaf_net {}
foreach stage {0 1} {
    set buffer [insert_buffer -buffer_cell $branch_cell -load_pins $leaves \
        -location [list $die_middle [expr {$hub_y - 2.0 - $stage}]] \
        -buffer_name clk_leaves_$stage -net_name clk_leaves_$stage]
    lappend trunk $buffer
    set leaf_net [[$buffer findITerm Y] getNet]
}

# Macro clock pins come off before the tree is built, or the tree builder
# gives them a tree of their own. Each gets its own buffer afterwards.
dict for {macro gate} $macro_clocks {
    [[$block findInst $macro] findITerm clk] disconnect
}

foreach buffer $trunk {
    set_dont_touch [get_cells [$buffer getName]]
}
detailed_placement

# Trees below the gates, on the ungated leaves and on hclk. Clusters of
# 100 um left the replay hold registers at the north edge on long leaf wires,
# 350 ps after the root once routed, so clusters are held to 70 um. With 50 um
# clusters and no x16 buffer, one placement gave replay bank 1 a tree of five
# levels, 50 ps later than the others, and tree matching then took every tree
# past the window.
set fabric_net [output_net u_mux_fabric.u_mux Y]
set tree_nets [concat $gated_nets [list [$leaf_net getName] [$fabric_net getName]]]
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $tree_nets \
    -buf_list {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
    -root_buf BUFx12f_ASAP7_75t_SL \
    -sink_clustering_size 64 \
    -sink_clustering_max_diameter 70 \
    -max_skew 40
estimate_parasitics -placement

proc arrival {pin} {
    get_property [get_pins $pin] arrival_max_rise
}

# Nets of a gate's tree, from its output down through the tree's buffers
proc tree_nets {net} {
    set found [list $net]
    foreach iterm [net_loads $net] {
        set master [[$iterm getInst] getMaster]
        if {[string match BUF* [$master getName]]} {
            set found [concat $found [tree_nets [[[$iterm getInst] findITerm Y] getNet]]]
        }
    }
    return $found
}

# Branch matching
# Every branch starts with the strongest buffer. A gate that the trunk
# reaches early gets a weaker one, a size a round, until the gates' clock
# inputs lie within 12 ps of the latest.
set weaker {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx2_ASAP7_75t_SL}
for {set round 0} {$round < 4} {incr round} {
    set times {}
    foreach gate $gates {
        dict set times $gate [arrival $gate.u_icg/CLK]
    }
    set latest [tcl::mathfunc::max {*}[dict values $times]]
    set changed 0
    dict for {gate time} $times {
        if {$time > $latest - 12.0} continue
        set branch [dict get $branches $gate]
        set size [lsearch $weaker [[$branch getMaster] getName]]
        if {$size < 0 || $size == [llength $weaker] - 1} continue
        unset_dont_touch [get_cells [$branch getName]]
        $branch swapMaster [[ord::get_db] findMaster [lindex $weaker [expr {$size + 1}]]]
        set_dont_touch [get_cells [$branch getName]]
        incr changed
    }
    if {!$changed} break
    estimate_parasitics -placement
}

# Tree matching
# The trees below the gates differ in depth and spread. Each tree is judged
# by the mean latency of its registers, and a tree that is early by more
# than 10 ps on the latest gets a delay buffer between its gate and its
# root, a round at a time. The ungated leaves count as one more tree.
proc mean_latency {net} {
    set sum 0.0
    set count 0
    foreach tree_net [tree_nets $net] {
        foreach iterm [net_loads $tree_net] {
            set master [[$iterm getInst] getMaster]
            if {[string match BUF* [$master getName]] || [$master isBlock]} continue
            set sum [expr {$sum + [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]}]
            incr count
        }
    }
    expr {$count ? $sum / $count : 0.0}
}
set tree_roots [dict create leaves $leaf_net]
foreach gate $gates {
    dict set tree_roots $gate [output_net $gate.u_icg GCLK]
}
set pads 0
set aim {}
for {set round 0} {$round < 8} {incr round} {
    set means {}
    dict for {tree net} $tree_roots {
        dict set means $tree [mean_latency $net]
    }
    if {$aim eq ""} {
        set aim [tcl::mathfunc::max {*}[dict values $means]]
    }
    puts "tree means, round $round: [join [lmap {tree mean} $means { format %s=%.1f $tree $mean }]]"
    set changed 0
    dict for {tree mean} $means {
        if {$mean > $aim - 10.0} continue
        set net [dict get $tree_roots $tree]
        set driver [[$net getFirstOutput] getInst]
        lassign [$driver getLocation] x y
        set pad [insert_beside_held $driver $pad_cell clk_pad_${tree}_$round [list [microns $x] [microns $y]] \
            -net [$net getName]]
        dict set tree_roots $tree [[$pad findITerm Y] getNet]
        incr pads
        incr changed
    }
    if {!$changed} break
    detailed_placement
    estimate_parasitics -placement
}
puts "tree matching: $pads delay buffers below the gates"

# Trunk delay
# Delay buffers go in above the hub until the mean latency of the clk_port
# registers reaches the aim. Each new buffer takes over the long wire up to
# the hub, so it is as strong as the trunk's root and adds about 13 ps; a
# small one there added 28 ps.
proc register_latency {} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock_pins -rise_clock clk_port -edge_triggered] {
        if {[get_property [get_property $pin instance] is_macro]} continue
        set time [get_property $pin arrival_max_rise]
        if {$time eq "" || [string match *ICG* [get_property [get_property $pin instance] ref_name]]} continue
        set sum [expr {$sum + $time}]
        incr count
    }
    expr {$sum / $count}
}
set delays 0
set mean [register_latency]
while {$mean < $target_latency - 8.0 && $delays < 6} {
    set delay [insert_beside_held $root $trunk_cell clk_trunk_delay_$delays \
        [list $die_middle [expr {$core_bottom + 3.0 + $delays}]] -net [[$root findITerm Y] getNet]]
    lappend trunk $delay
    incr delays
    estimate_parasitics -placement
    set mean [register_latency]
}
puts [format "trunk: %d delay buffers, mean register latency %.1f ps" $delays $mean]

# Macro clocks
# A macro's clock buffer takes the net of its gate's tree whose arrival lies
# one buffer ahead of the macro's aim, below the tree's root buffer, since
# the gate itself is too weak for more loads. A macro is aimed 10 ps ahead
# of the mean latency of its gate's registers, which leaves its inputs more
# hold; aimed 15 ps ahead, the earliest macro came within 4 ps of the
# window's floor after routing, and aimed 5 ps ahead, the macros' inputs
# took 2,711 hold buffers against 971. The buffer stands at the macro's pin,
# so the wire from the tree can be long: once all are placed, each buffer's
# own delay is measured and its source chosen again with it, and delay
# buffers make up what the tree's coarse levels leave. The first
# layout aimed at 290 ps whatever the gate and counted 35 ps for every
# buffer, and its macros spread over 42 ps.
set macro_cell BUFx6f_ASAP7_75t_SL
set macro_master [[ord::get_db] findMaster $macro_cell]

proc macro_buffer_name {macro} {
    return "clk_macro_[string map {. _} $macro]"
}

proc macro_buffer {macro} {
    $::block findInst [macro_buffer_name $macro]
}

# A source that leaves the macro late counts far worse than an early one,
# since delay buffers can make up lateness only the one way.
proc macro_miss {time aim} {
    expr {$time > $aim + 4.0 ? 1000.0 + $time - $aim : $aim - $time}
}

proc macro_source {gate aim delay} {
    set best {}
    set best_gap 1e9
    foreach net [lrange [tree_nets [output_net $gate.u_icg GCLK]] 1 end] {
        # the macros' own buffers are no source
        if {[string match clk_macro_* [[[$net getFirstOutput] getInst] getName]]} continue
        set time [arrival [full_pin [$net getFirstOutput]]]
        set gap [macro_miss [expr {$time + $delay}] $aim]
        if {$gap < $best_gap} {
            set best $net
            set best_gap $gap
        }
    }
    return $best
}

set macro_aims {}
dict for {macro gate} $macro_clocks {
    set aim [expr {[mean_latency [dict get $tree_roots $gate]] - 10.0}]
    dict set macro_aims $macro $aim
    set source [macro_source $gate $aim 35.0]
    set name [macro_buffer_name $macro]
    # instance and net names must differ, or a netlist reader refuses them
    set buffer [odb::dbInst_create $block $macro_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    [[$block findInst $macro] findITerm clk] connect $net
    lassign [pin_place [[$block findInst $macro] findITerm clk]] x y
    place_inst -name $name -location [clear_of_macros $x $y] -status PLACED
    set_dont_touch [get_cells $name]
    lappend trunk $buffer
}
detailed_placement
estimate_parasitics -placement

proc reconnect_macro {buffer net} {
    set input [$buffer findITerm A]
    if {[$input getNet] eq $net} return
    unset_dont_touch [get_cells [$buffer getName]]
    $input disconnect
    $input connect $net
    set_dont_touch [get_cells [$buffer getName]]
}

# Up to three rounds; a macro keeps the source that came nearest its aim.
set macro_best {}
for {set round 0} {$round < 3} {incr round} {
    set moved 0
    dict for {macro gate} $macro_clocks {
        set buffer [macro_buffer $macro]
        set source [[$buffer findITerm A] getNet]
        set time [arrival $macro/clk]
        set aim [dict get $macro_aims $macro]
        set miss [macro_miss $time $aim]
        if {![dict exists $macro_best $macro] || $miss < [lindex [dict get $macro_best $macro] 1]} {
            dict set macro_best $macro [list $source $miss $time]
        }
        if {$miss <= 8.0} continue
        set delay [expr {$time - [arrival [full_pin [$source getFirstOutput]]]}]
        set better [macro_source $gate $aim $delay]
        if {$better ne $source} {
            reconnect_macro $buffer $better
            incr moved
        }
    }
    if {!$moved} break
    estimate_parasitics -placement
}
dict for {macro best} $macro_best {
    lassign $best source miss time
    reconnect_macro [macro_buffer $macro] $source
}
estimate_parasitics -placement

# The tree's levels lie some 30 ps apart, so a macro that is still early by
# more than 8 ps gets delay buffers ahead of its clock buffer, one a round.
set macro_pads 0
for {set round 0} {$round < 3} {incr round} {
    set padded 0
    dict for {macro gate} $macro_clocks {
        set time [arrival $macro/clk]
        if {$time >= [dict get $macro_aims $macro] - 8.0} continue
        set buffer [macro_buffer $macro]
        lassign [$buffer getLocation] x y
        set pad [insert_beside_held $buffer $pad_cell "clk_pad_[$buffer getName]_$round" \
            [list [microns $x] [microns $y]] -load_pins [list "[$buffer getName]/A"]]
        lappend trunk $pad
        incr padded
        incr macro_pads
    }
    if {!$padded} break
    detailed_placement
    estimate_parasitics -placement
}
dict for {macro gate} $macro_clocks {
    puts [format "macro %s: aim %.1f ps, clock pin at %.1f ps" $macro [dict get $macro_aims $macro] [arrival $macro/clk]]
}
puts "macro clocks: $macro_pads delay buffers"

# Clock figures at the slow corner
# Taken before the shift mode joins, since a pin's arrival is then the
# latest over both modes, and scan_clk comes from a pin farther off.
proc latencies {pins} {
    lmap pin $pins { get_property $pin arrival_max_rise }
}
set registers {}
foreach pin [all_registers -clock_pins -rise_clock clk_port -edge_triggered] {
    set cell [get_property $pin instance]
    if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} continue
    lappend registers $pin
}
set register_times [latencies $registers]
set macro_times [latencies [get_pins *u_macro/clk]]
set gate_times [latencies [lmap gate $gates { get_pins $gate.u_icg/CLK }]]
set all_times [concat $register_times $macro_times]

# Gated share: registers of clk_port that no regional gate drives hang on
# the ungated leaves' tree.
set ungated 0
foreach net [tree_nets $leaf_net] {
    foreach iterm [net_loads $net] {
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            incr ungated
        }
    }
}
set gated_share [expr {1.0 - double($ungated) / [llength $registers]}]

set figures [open $reports/cts_clock.txt w]
foreach gate $gates time $gate_times {
    puts $figures [format "gate %-16s clock input %6.1f ps" $gate $time]
}
puts $figures [format "gate spread %.1f ps" [expr {[tcl::mathfunc::max {*}$gate_times] - [tcl::mathfunc::min {*}$gate_times]}]]
puts $figures [format "register latency mean %.1f min %.1f max %.1f ps" \
    [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}] \
    [tcl::mathfunc::min {*}$register_times] [tcl::mathfunc::max {*}$register_times]]
puts $figures [format "macro clock pins min %.1f max %.1f ps" [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times]]
puts $figures [format "insertion min %.1f max %.1f ps, skew %.1f ps" \
    [tcl::mathfunc::min {*}$all_times] [tcl::mathfunc::max {*}$all_times] \
    [expr {[tcl::mathfunc::max {*}$all_times] - [tcl::mathfunc::min {*}$all_times]}]]
puts $figures [format "gated share %.4f (%d of %d registers ungated)" $gated_share $ungated [llength $registers]]
puts $figures "trunk delay buffers $delays"
close $figures

# Port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_constraints $::env(SDC)
add_shift_mode
estimate_parasitics -placement

# Repair
# The trunk and the macro clock buffers are dont_touch; the trees below the
# gates keep their shape since the tree was built with a skew limit. Hold is
# repaired in both modes at both corners, which includes the 50 ps that the
# macros' inputs ask for. Cells that hold repair adds are told from the
# others by name, so that those on macro inputs can be counted.
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin 5 -allow_setup_violations
detailed_placement
improve_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# Hold buffers in front of macro inputs
set macro_hold 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} continue
        set net [$iterm getNet]
        while {$net ne "NULL"} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set cell [$driver getInst]
            if {[dict exists $before [$cell getName]] || ![string match {BUF*} [[$cell getMaster] getName]]} break
            incr macro_hold
            set net [[$cell findITerm A] getNet]
        }
    }
}

set figures [open $reports/cts_clock.txt a]
puts $figures "hold buffers on macro inputs $macro_hold"
close $figures

report_cts -out_file $reports/cts_tree.txt
report_clock_skew -digits 1 > $reports/cts_skew.txt
stage_reports cts

write_db $build/cts.odb
write_def $build/cts.def
write_verilog $build/cts.v

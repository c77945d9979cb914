# Spare-cell check of a routed database against the plan

source $::env(FLOW_DIR)/spares_plan.tcl

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "database $::env(CHECK_DB)"

set failures {}
proc miss {kind message} {
    global failures
    lappend failures "$kind: $message"
    puts "MISS $kind: $message"
}

proc master {inst} {
    [$inst getMaster] getName
}

proc kind {inst} {
    regsub {_ASAP7_75t_.*$} [master $inst] {} name
    return $name
}

proc um {value} {
    expr {$value / double($::dbu)}
}

# Spares by cluster and kind
set gates {}
set flops {}
set ties {}
set logic {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^spare_([0-9]+)_(.+)_([0-9]+)$} $name -> cluster role index]} {
        if {$role eq "flop"} {
            dict lappend flops $cluster $inst
        } elseif {$role eq "tie"} {
            dict lappend ties $cluster $inst
        } else {
            dict lappend gates $cluster $inst
        }
    } elseif {![[$inst getMaster] isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [master $inst]]} {
        lappend logic $inst
    }
}
set clusters [lsort -unique [concat [dict keys $gates] [dict keys $flops] [dict keys $ties]]]
puts "clusters [llength $clusters] (plan $spare_clusters), logic cells [llength $logic]"
if {[llength $clusters] != $spare_clusters} {
    miss clusters "[llength $clusters] clusters, plan $spare_clusters"
}

# Count, ties and open outputs
proc tie_of {iterm cluster} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match TIELO* [master [$driver getInst]]]} {
        return ""
    }
    if {![string match spare_${cluster}_tie_* [[$driver getInst] getName]]} {
        return ""
    }
    return [[$driver getInst] getName]
}

set kinds [dict keys $spare_mix]
set count {}
foreach cluster $clusters {
    set found {}
    foreach inst [expr {[dict exists $gates $cluster] ? [dict get $gates $cluster] : {}}] {
        set kind [kind $inst]
        dict incr found $kind
        dict incr count $kind
        if {![string match "*_ASAP7_75t_$spare_vt" [master $inst]]} {
            miss $kind "[$inst getName] is [master $inst]"
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [tie_of $iterm $cluster] eq ""} {
                miss $kind "[$inst getName]/[[$iterm getMTerm] getName] is not tied in its cluster"
            }
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                miss $kind "[$inst getName] drives [[$iterm getNet] getName]"
            }
        }
    }
    foreach kind $kinds {
        set have [expr {[dict exists $found $kind] ? [dict get $found $kind] : 0}]
        if {$have != [dict get $spare_mix $kind]} {
            miss $kind "cluster $cluster holds $have, plan [dict get $spare_mix $kind]"
        }
    }
    dict for {kind have} $found {
        if {$kind ni $kinds} {
            miss $kind "cluster $cluster holds $have, not in the plan"
        }
    }
}
foreach kind $kinds {
    set have [expr {[dict exists $count $kind] ? [dict get $count $kind] : 0}]
    puts "kind $kind $have (plan [expr {[dict get $spare_mix $kind] * $spare_clusters}])"
}

# Scan chains, traced from each scan_out
set chained {}
set longest 0
for {set chain 0} {$chain < 16} {incr chain} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set length 0
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[string match SDFH* [master $inst]]} {
            dict set chained [$inst getName] $chain
            incr length
            set net [[$inst findITerm SI] getNet]
        } elseif {[string match DLL* [master $inst]]} {
            set net [[$inst findITerm D] getNet]
        } else {
            set net [[$inst findITerm A] getNet]
        }
    }
    set longest [expr {max($longest, $length)}]
    if {$length > $spare_chain_limit} {
        miss chain "chain $chain holds $length flops, limit $spare_chain_limit"
    }
}
puts "chain longest $longest flops (at most $spare_chain_limit)"

# Flops: by their leaf's driver, tied data, on a chain
set flop_count 0
set farthest 0
foreach cluster $clusters {
    set have [expr {[dict exists $flops $cluster] ? [llength [dict get $flops $cluster]] : 0}]
    incr flop_count $have
    if {$have != $spare_flops} {
        miss flop "cluster $cluster holds $have, plan $spare_flops"
    }
    foreach inst [expr {$have ? [dict get $flops $cluster] : {}}] {
        if {[master $inst] ne "${spare_flop}_ASAP7_75t_$spare_vt"} {
            miss flop "[$inst getName] is [master $inst]"
        }
        if {[tie_of [$inst findITerm D] $cluster] eq ""} {
            miss flop "[$inst getName]/D is not tied in its cluster"
        }
        if {![dict exists $chained [$inst getName]]} {
            miss flop "[$inst getName] is on no scan chain"
        }
        set clock [[$inst findITerm CLK] getNet]
        set driver [expr {$clock eq "NULL" ? "NULL" : [$clock getFirstOutput]}]
        if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [master [$driver getInst]]]} {
            miss flop "[$inst getName] has no clock leaf"
            continue
        }
        lassign [$inst getLocation] x y
        lassign [[$driver getInst] getLocation] leaf_x leaf_y
        set reach [um [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]]
        set farthest [expr {max($farthest, $reach)}]
        if {$reach > $spare_flop_leaf_target} {
            miss flop [format "%s is %.1f um from its leaf driver, at most %.1f" [$inst getName] $reach $spare_flop_leaf_target]
        }
    }
}
puts [format "flop %d (plan %d), farthest from its leaf driver %.1f um (at most %.1f)" \
    $flop_count [expr {$spare_flops * $spare_clusters}] $farthest $spare_flop_leaf_target]

# Reach: from every logic cell to the nearest spare of each kind. Only the
# four clusters nearest to a cell are searched, so a figure can read high
# but never low.
set sites {}
foreach cluster $clusters {
    set sum_x 0
    set sum_y 0
    set members [expr {[dict exists $gates $cluster] ? [dict get $gates $cluster] : {}}]
    foreach inst $members {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
        dict lappend sites $cluster [list [kind $inst] $x $y]
    }
    foreach inst [expr {[dict exists $flops $cluster] ? [dict get $flops $cluster] : {}}] {
        lassign [$inst getLocation] x y
        dict lappend sites $cluster [list flop $x $y]
    }
    if {[llength $members]} {
        dict set centre $cluster [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    }
}
set reach_kinds [concat $kinds flop]
foreach kind $reach_kinds {
    set worst($kind) 0
    set worst_at($kind) ""
}
if {[info exists centre]} {
    foreach inst $logic {
        lassign [$inst getLocation] x y
        set near [lrange [lsort -integer -index 1 [lmap {cluster point} $centre {
            lassign $point cx cy
            list $cluster [expr {abs($cx - $x) + abs($cy - $y)}]
        }]] 0 3]
        array unset best
        foreach entry $near {
            foreach site [dict get $sites [lindex $entry 0]] {
                lassign $site kind sx sy
                set d [expr {abs($sx - $x) + abs($sy - $y)}]
                if {![info exists best($kind)] || $d < $best($kind)} {
                    set best($kind) $d
                }
            }
        }
        foreach kind $reach_kinds {
            if {![info exists best($kind)]} {
                set best($kind) [expr {1000000 * $dbu}]
            }
            if {$best($kind) > $worst($kind)} {
                set worst($kind) $best($kind)
                set worst_at($kind) [$inst getName]
            }
        }
    }
}
foreach kind $reach_kinds {
    set reach [um $worst($kind)]
    set target [expr {$kind eq "flop" ? $spare_flop_reach_target : $spare_reach_target}]
    puts [format "reach %s %.1f um at %s (at most %.1f)" $kind $reach $worst_at($kind) $target]
    if {$reach > $target || $worst_at($kind) eq ""} {
        miss $kind [format "reach %.1f um, at most %.1f" $reach $target]
    }
}

if {[llength $failures]} {
    puts "spare check: FAIL: [lindex $failures 0] ([llength $failures] misses)"
    exit 1
}
puts "spare check: pass"

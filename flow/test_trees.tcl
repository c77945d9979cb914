# Scan enable and scan mode trees, kept at x4 or more

# The test controls' trees, buffers and inverter pairs, are kept as built.
# Later repairs don't time a net under case analysis and sized some of their
# cells down, which left 29 scan enable pins at up to 0.46 ns of slew in the
# routed layout; held without its inverters, the tree still lost an INVx2
# that drives 11 of them to INVx1 (0.47 ns).
proc buffer_tree {net} {
    set cells {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            lappend cells [$inst getName]
            set cells [concat $cells [buffer_tree [[$inst findITerm Y] getNet]]]
        }
    }
    return $cells
}

# The tree is sized on placement estimates, and the routed wires added up to
# 27% to the slew behind its BUFx2 cells, which left 36 scan enable pins over
# the limit on one layout. Its buffers and inverters therefore drive at x4 or
# more. dont_touch does not reach the database, so the repairs of the later
# stages, which time the shift mode, buffer the tree again with small cells,
# and the rule is applied once more before detailed routing.
proc strengthen_test_trees {block} {
    foreach port {scan_en scan_mode} {
        set tree [buffer_tree [[$block findBTerm $port] getNet]]
        set resized 0
        foreach name $tree {
            set master [[[$block findInst $name] getMaster] getName]
            if {[regexp {^(BUF|INV)x([0-9]+)f?_ASAP7_75t_(L|SL)$} $master -> kind size vt] && $size < 4} {
                set stronger [expr {$kind eq "BUF" ? "BUFx4f" : "INVx4"}]_ASAP7_75t_$vt
                replace_cell [get_cells $name] $stronger
                incr resized
            }
        }
        puts "$port tree: [llength $tree] buffers and inverters, $resized sized up to x4"
        set_dont_touch [get_cells $tree]
    }
}

# Damage: the buffers and inverters of clk_port's tree swapped from SLVT to
# their LVT twins, as a tree built without the clock cell settings would be.
# The twins have the same footprint, so the routing still fits.
#
# DAMAGE_IN names the routed database, DAMAGE_OUT the one written.

read_db $::env(DAMAGE_IN)
set db [ord::get_db]
set block [ord::get_db_block]

set swapped 0
set waiting [list [[$block findBTerm clk_port] getNet]]
set seen {}
while {[llength $waiting]} {
    set net [lindex $waiting end]
    set waiting [lreplace $waiting end end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend waiting [[$inst findITerm GCLK] getNet]
            }
            continue
        }
        if {![regexp {^(BUF|INV|CKINV)} $master] && ![string match u_mux_port.* [$inst getName]]} continue
        if {[regexp {^(\w+_ASAP7_75t_)SL$} $master -> stem]} {
            set held [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $inst swapMaster [$db findMaster ${stem}L]
            $inst setDoNotTouch $held
            incr swapped
        }
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend waiting [$output getNet]
        }
    }
}
if {$swapped == 0} {
    error "no SLVT cell on the clk_port tree"
}
puts "clock tree at LVT: $swapped cells swapped"
write_db $::env(DAMAGE_OUT)

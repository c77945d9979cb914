# Region guides by data flow. Transmit owns the north half and receive the
# south half; repair and retry take the middle band between the macro rows.

set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_middle [expr {$margin + $core_height / 2.0}]
set south_top [expr {$south_y + $macro_height}]
set die_middle [expr {$die_width / 2.0}]
set region_type SUGGESTED

# The members of a region are instances under a unit's name, or the
# registers that drive a group of ports. The flat netlist keeps module paths
# in register names alone, so a region guides a unit's registers and their
# logic follows them.
proc unit_members {block pattern} {
    set members {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend members $inst
        }
    }
    return $members
}

proc port_drivers {block pattern} {
    set members {}
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend members [$iterm getInst]
            }
        }
    }
    return [lsort -unique $members]
}

proc guide_region {block name box members} {
    global dbu region_type
    if {![llength $members]} {
        error "region $name: no instances found"
    }
    set region [odb::dbRegion_create $block $name]
    $region setRegionType $region_type
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst $members {
        if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} continue
        $group addInst $inst
        incr count
    }
    puts "region $name: $count instances"
}

# Framer, north-west
guide_region $block framer \
    [list $core_left $core_middle [expr {$core_left + 0.45 * $core_width}] $core_top] \
    [unit_members $block u_tx_framer.*]

# PCS transmit output register, north-east
guide_region $block pcs_transmit \
    [list [expr {$core_right - 0.25 * $core_width}] $core_middle $core_right $core_top] \
    [port_drivers $block pcs_tx_*]

# Checker, south-east
guide_region $block checker \
    [list [expr {$core_right - 0.45 * $core_width}] $core_bottom $core_right $core_middle] \
    [unit_members $block u_rx_checker.*]

# Receive delivery, south-west: the MAC receive output registers and the
# gates that drive the pins
guide_region $block delivery \
    [list $core_left $core_bottom [expr {$core_left + 0.25 * $core_width}] $core_middle] \
    [concat [port_drivers $block mac_rx_*] [unit_members $block u_group_buffer.mac_rx_*]]

# Repair and retry, middle band
guide_region $block repair_retry \
    [list [expr {$core_left + 0.2 * $core_width}] [expr {$south_top - 10.0}] \
        [expr {$core_right - 0.2 * $core_width}] [expr {$north_y + 10.0}]] \
    [concat [unit_members $block u_repair_engine.*] [unit_members $block u_retry_ctrl.*]]

# Register block, south edge west of the clock pin
guide_region $block registers \
    [list [expr {$die_middle - 30.0}] $core_bottom $die_middle [expr {$south_top + 15.0}]] \
    [unit_members $block u_ahb_regs.*]

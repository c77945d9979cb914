# Pin order by interface. MAC on the west edge and PCS on the east edge, both
# on M4; AHB, interrupt, clocks, resets and test on the south edge, on M5.
# Bits go up along the west and east edges and west to east along the south
# edge. Data bit i of a transmit or receive bus has the same height on both
# side edges, so the buses run straight across the die.

set pin_layers {M4 M5}
set side_layer M4
set south_layer M5
set track 0.048
set track_offset 0.012
set pin_length 0.096
set pin_width 0.024

proc bus {name width} {
    set pins {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend pins "${name}\[$bit\]"
    }
    return $pins
}

proc on_track {value} {
    expr {$::track_offset + round(($value - $::track_offset) / $::track) * $::track}
}

# A pin's centre lies half its length inside the die edge.
proc place_side {pins x first step layer} {
    global pin_length pin_width
    set y $first
    foreach pin $pins {
        place_pin -pin_name $pin -layer $layer -location [list $x [on_track $y]] -pin_size [list $pin_length $pin_width]
        set y [expr {$y + $step}]
    }
}

proc place_bottom {pins first step layer} {
    global pin_length pin_width
    set x $first
    foreach pin $pins {
        place_pin -pin_name $pin -layer $layer -location [list [on_track $x] [expr {$pin_length / 2}]] -pin_size [list $pin_width $pin_length]
        set x [expr {$x + $step}]
    }
}

# Side edges
set mac_tx [concat [bus mac_tx_data 512] mac_tx_start mac_tx_valid mac_tx_ready]
set mac_rx [concat [bus mac_rx_data 512] [bus mac_rx_tag 20] mac_rx_start mac_rx_valid]
set pcs_tx [concat [bus pcs_tx_data 512] [bus pcs_tx_tag 20] pcs_tx_start pcs_tx_valid pcs_tx_ready]
set pcs_rx [concat [bus pcs_rx_data 512] [bus pcs_rx_tag 20] pcs_rx_start pcs_rx_valid pcs_rx_uncorrectable]

# Each half holds its largest interface with 2 um kept free at the corner and
# 1 um at the middle; the pitch is a whole number of tracks.
set half [expr {$die_height / 2.0}]
set most [tcl::mathfunc::max [llength $mac_tx] [llength $mac_rx] [llength $pcs_tx] [llength $pcs_rx]]
set side_step [expr {floor(($half - 3.0) / $most / $track) * $track}]
set south_first [expr {2.0}]
set north_first [expr {$half + 1.0}]

set west_x [expr {$pin_length / 2}]
set east_x [expr {$die_width - $pin_length / 2}]
place_side $mac_tx $west_x $north_first $side_step $side_layer
place_side $mac_rx $west_x $south_first $side_step $side_layer
place_side $pcs_tx $east_x $north_first $side_step $side_layer
place_side $pcs_rx $east_x $south_first $side_step $side_layer

# South edge
# clk_port sits in the middle, in the gap between the group-buffer banks.
# The register block's pins lie west of it, test and reset pins east.
set middle [expr {$die_width / 2.0}]
set fabric [concat ahb_hresetn ahb_hsel [bus ahb_htrans 2] ahb_hwrite [bus ahb_hsize 3] \
    [bus ahb_haddr 12] ahb_hready [bus ahb_hwdata 32] [bus ahb_hrdata 32] \
    ahb_hreadyout ahb_hresp irq hclk]
set test [concat port_rst_n scan_clk scan_mode scan_en [bus scan_in 16] [bus scan_out 16]]
set fabric_step [expr {2 * $track}]
set test_step [expr {4 * $track}]
set clock_space 1.0

place_pin -pin_name clk_port -layer $south_layer -location [list [on_track $middle] [expr {$pin_length / 2}]] \
    -pin_size [list $pin_width $pin_length]
place_bottom $fabric [expr {$middle - $clock_space - ([llength $fabric] - 1) * $fabric_step}] $fabric_step $south_layer
place_bottom $test [expr {$middle + $clock_space}] $test_step $south_layer

# every port placed
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [llength [$bterm getBPins]] == 0} {
        error "port [$bterm getName] has no place in the pin order"
    }
}

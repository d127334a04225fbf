source [file join [file dirname [info script]] outline.tcl]

proc port_bits {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Spreads the pins evenly over a stretch of one edge, alternating between two layers
proc place_row {names edge low high layers} {
    set step [expr {($high - $low) / [llength $names]}]
    set index 0
    foreach name $names {
        set along [expr {$low + ($index + 0.5) * $step}]
        set layer [lindex $layers [expr {$index % 2}]]
        if {$edge eq "north"} {
            place_pin -pin_name $name -layer $layer -location [list $along $::die_height] -force_to_die_boundary
        } else {
            place_pin -pin_name $name -layer $layer -location [list 0 $along] -force_to_die_boundary
        }
        incr index
    }
}
set ::die_height $die_height

# NORTH EDGE
# The stream pins stand over the register channels, where their first and
# last registers sit. Each channel takes a slice of both data buses, and the
# handshake pins go to the two middle channels. The clock and the core reset
# enter at the middle of the edge.
set slices {{0 21} {22 42} {43 63} {64 84} {85 105} {106 127}}
for {set index 0} {$index < 6} {incr index} {
    lassign [lindex $slices $index] low high
    set names {}
    if {$index == 2} {
        lappend names load_valid load_ready load_last
    }
    if {$index == 3} {
        lappend names unload_valid unload_ready unload_last
    }
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend names "load_data\[$bit\]" "unload_data\[$bit\]"
    }
    lassign [lindex $channels $index] left right
    place_row $names north [expr {$left + $halo_channel}] [expr {$right - $halo_channel}] {M5 M7}
}
set middle [expr {$die_width / 2.0}]
place_row {core_clk core_rst_n} north [expr {$middle - 1.0}] [expr {$middle + 1.0}] {M5 M7}

# WEST EDGE
# Register port, done and scan pins, between the keep-out and the top of the
# logic band, south to north.
set west [concat scan_en [port_bits scan_in 16] [port_bits scan_out 16] done \
    cfg_clk cfg_rst_n cfg_req cfg_write [port_bits cfg_addr 5] [port_bits cfg_wdata 32] \
    cfg_ack [port_bits cfg_rdata 32]]
place_row $west west [expr {$keepout_top + 1.0}] [expr {$band_top - 1.0}] {M4 M6}

source [file join [file dirname [info script]] outline.tcl]

# NORTH EDGE
# The stream pins stand over the register channels, where their first and
# last registers sit. Each channel takes a slice of both data buses; the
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
    set_io_pin_constraint -pin_names $names -region top:[expr {$left + 0.5}]-[expr {$right - 0.5}] -group -order
}
set middle [expr {$die_width / 2.0}]
set_io_pin_constraint -pin_names {core_clk core_rst_n} -region top:[expr {$middle - 2.0}]-[expr {$middle + 2.0}]

# WEST EDGE
# Register port, done and scan pins, between the keep-out and the logic band
# top, south to north. Each group gets a share of the edge by its pin count.
proc port_bits {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}
set west_groups [list \
    [concat scan_en [port_bits scan_in 16] [port_bits scan_out 16]] \
    {done} \
    [concat cfg_clk cfg_rst_n cfg_req cfg_write [port_bits cfg_addr 5]] \
    [port_bits cfg_wdata 32] \
    [concat cfg_ack [port_bits cfg_rdata 32]]]
set west_low [expr {$keepout_top + 1.0}]
set west_high [expr {$band_top - 1.0}]
set west_count [llength [concat {*}$west_groups]]
set low $west_low
foreach names $west_groups {
    set high [expr {$low + ($west_high - $west_low) * [llength $names] / $west_count}]
    set_io_pin_constraint -pin_names $names -region left:$low-$high -group -order
    set low $high
}

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}

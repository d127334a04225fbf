source [file join [file dirname [info script]] read_corners.tcl]
source [file join [file dirname [info script]] clock_nets.tcl]
set corner $::env(CORNER)
read_corners $corner
read_db $::env(DESIGN_ODB)

# PARASITICS
# Extracted ones after routing, else the placement estimate with the tree's
# own wire values.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    set_wire_rc -clock -layers $::env(CLOCK_WIRE_LAYERS)
    estimate_parasitics -placement
}

# Functional mode with the tree built
set clock_tree_built 1
read_sdc constraints/svd_engine_func.sdc
set_propagated_clock [all_clocks]

proc mid_arrival {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

# Registers that a port path starts or ends at, by instance name. scan_en,
# scan_out and the reset ports are left out: case analysis and exceptions take
# them out of functional timing. scan_in stays, since functional timing still
# times it into the first flop's SI.
set port_registers [port_path_registers {^(scan_en|scan_out|core_clk|cfg_clk|core_rst_n|cfg_rst_n)}]

set report [open $::env(REPORT) a]
foreach clock {core_clk cfg_clk} {
    set times {}
    set port_times {}
    set macro_times {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[string match ICG* $master]} {
            continue
        }
        set time [mid_arrival $pin]
        if {[string match fakeram* $master]} {
            lappend macro_times [list $time [get_full_name $pin]]
            continue
        }
        lappend times $time
        if {[dict exists $port_registers [get_full_name $cell]]} {
            lappend port_times [list $time [get_full_name $pin]]
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]

    # INSERTION DELAY AND SKEW
    puts $report "$clock at $corner: [llength $times] registers"
    puts $report [format "  insertion delay    %6.1f to %6.1f ps, mean %6.1f ps" \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean]
    foreach check {setup hold} {
        with_output_to_variable text {report_clock_skew -$check -clock $clock -digits 1}
        if {![regexp "(-?\\d+\\.\\d) $check skew" $text -> skew]} {
            set skew "?"
        }
        puts $report [format "  %-18s %6s ps" "$check skew" $skew]
    }

    # PORT REGISTERS
    if {[llength $port_times]} {
        set farthest [lindex [lsort -real -decreasing -index 0 [lmap entry $port_times \
            {list [expr {abs([lindex $entry 0] - $mean)}] [lindex $entry 1]}]] 0]
        puts $report [format "  port registers     %6d, farthest %.1f ps from the mean (%s)" \
            [llength $port_times] {*}$farthest]
    }

    # SRAM CLOCK PINS
    foreach entry [lsort -real -index 0 $macro_times] {
        puts $report [format "  SRAM clock         %+6.1f ps from the mean (%s)" [expr {[lindex $entry 0] - $mean}] [lindex $entry 1]]
    }
    puts $report ""
}
close $report

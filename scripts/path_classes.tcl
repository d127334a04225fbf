set start_time [clock milliseconds]
set report_file $::env(REPORT)
set paths_file [file rootname $report_file].paths
set near_limit 10.0

source [file join [file dirname [info script]] report_lines.tcl]
open_report $report_file a
set failures {}

proc cannot_judge {reason} {
    give_up "path classes cannot be judged, $reason"
}

# CORNER AND INPUTS
# One corner a session: with two corners loaded, the clock latencies that the
# port budgets are measured from would be mixed.
foreach name {CORNER CHECK_ODB CHECK_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        cannot_judge "$name is not set"
    }
}
set corner $::env(CORNER)
if {![dict exists {slow max fast min} $corner]} {
    cannot_judge "corner $corner is neither slow nor fast"
}
set delay [dict get {slow max fast min} $corner]
set check [dict get {slow setup fast hold} $corner]
set layout $::env(CHECK_ODB)
set parasitics $::env(CHECK_SPEF)
set sdc_file constraints/svd_engine_func.sdc
if {[info exists ::env(CHECK_SDC)] && $::env(CHECK_SDC) ne ""} {
    set sdc_file $::env(CHECK_SDC)
}
foreach file [list $layout $parasitics $sdc_file] {
    if {![file readable $file]} {
        cannot_judge "cannot read $file"
    }
}

# LIBRARIES, LAYOUT AND PARASITICS
source [file join [file dirname [info script]] .. flow read_corners.tcl]
if {[catch {
    read_corners $corner
    read_db $layout
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    read_spef $parasitics
} message]} {
    cannot_judge "reading the layout failed: $message"
}
with_output_to_variable annotation {report_parasitic_annotation}
set unannotated ?
regexp {Found (\d+) unannotated drivers} $annotation -> unannotated

# CONSTRAINTS
set clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
    cannot_judge "reading $sdc_file failed: $message"
}
set_propagated_clock [all_clocks]

# Port lists come from the constraints themselves.
foreach name {load_in unload_in unload_out cfg_in cfg_out} {
    if {![info exists $name] || ![llength [set $name]]} {
        cannot_judge "the constraints set no port list \$$name"
    }
}
set load_ready [get_ports -quiet load_ready]
if {![llength $load_ready]} {
    cannot_judge "no port load_ready"
}

# ARITHMETIC PREFIXES
# Netlist names of the RTL instances in svd_core and svd_angle: both lanes,
# the three accumulators, the adder tree and the rotation unit with its
# divide and square root units.
set arithmetic_prefixes {
    u_core.u_lane0
    u_core.u_lane1
    u_core.u_angle.g_acc[0].u_accumulator
    u_core.u_angle.g_acc[1].u_accumulator
    u_core.u_angle.g_acc[2].u_accumulator
    u_core.u_angle.u_tree
    u_core.u_angle.u_rotation
}
if {[info exists ::env(ARITHMETIC_PREFIXES)] && $::env(ARITHMETIC_PREFIXES) ne ""} {
    set arithmetic_prefixes $::env(ARITHMETIC_PREFIXES)
}

# SRAM MACROS
set macros [get_cells -quiet u_core.u_store.u_*.u_macro]
if {![llength $macros]} {
    cannot_judge "no SRAM macro u_core.u_store.u_*.u_macro"
}
set macro_names [dict create]
foreach cell $macros {
    dict set macro_names [get_full_name $cell] 1
}
set sram_read [get_pins -of_objects $macros -filter "direction == output"]

# REGISTER PINS BY KIND
# A pin is sorted by the name of its instance: SRAM macro, arithmetic or
# plain register.
set prefix_count [dict create]
foreach prefix $arithmetic_prefixes {
    dict set prefix_count $prefix 0
}

proc kind_of {pin} {
    global arithmetic_prefixes macro_names
    set name [get_full_name $pin]
    set cell [string range $name 0 [expr {[string last / $name] - 1}]]
    if {[dict exists $macro_names $cell]} {
        return macro
    }
    foreach prefix $arithmetic_prefixes {
        if {[string first "$prefix." $cell] == 0} {
            return arithmetic
        }
    }
    return plain
}

foreach side {clock data} {
    foreach kind {macro arithmetic plain} {
        set core_pins($side,$kind) {}
    }
}
set core_clock_all [all_registers -clock core_clk -clock_pins]
set core_data_all [all_registers -clock core_clk -data_pins]
foreach pin $core_clock_all {
    set kind [kind_of $pin]
    lappend core_pins(clock,$kind) $pin
    if {$kind eq "arithmetic"} {
        set name [get_full_name $pin]
        foreach prefix $arithmetic_prefixes {
            if {[string first "$prefix." $name] == 0} {
                dict incr prefix_count $prefix
            }
        }
    }
}
foreach pin $core_data_all {
    lappend core_pins(data,[kind_of $pin]) $pin
}
set core_data_registers [concat $core_pins(data,arithmetic) $core_pins(data,plain)]
set core_clock_registers [concat $core_pins(clock,arithmetic) $core_pins(clock,plain)]
set cfg_clock [all_registers -clock cfg_clk -clock_pins]
set cfg_data [all_registers -clock cfg_clk -data_pins]

dict for {prefix count} $prefix_count {
    if {$count == 0} {
        lappend failures "arithmetic prefix $prefix matches no register"
    }
}

# PATH CLASSES
# Each class is a list of queries, and a path is in the class when one of
# its queries finds it. The plain register class leaves out by its pin sets
# every path that the SRAM, arithmetic and crossing classes take.
set classes [list \
    "stream inputs" [list \
        [list -from [concat $load_in $unload_in] -to [all_registers -data_pins]]] \
    "stream outputs" [list \
        [list -from [all_registers -clock_pins] -to [concat $load_ready $unload_out]]] \
    "register port" [list \
        [list -from $cfg_in] \
        [list -to $cfg_out]] \
    "SRAM reads" [list \
        [list -from $core_pins(clock,macro) -through $sram_read -to $core_data_registers]] \
    "SRAM writes" [list \
        [list -from $core_clock_registers -to $core_pins(data,macro)]] \
    "arithmetic" [list \
        [list -from $core_pins(clock,arithmetic) -to $core_pins(data,arithmetic)]] \
    "crossings" [list \
        [list -from $core_clock_all -to $cfg_data] \
        [list -from $cfg_clock -to $core_data_all]] \
    "other registers" [list \
        [list -from $core_pins(clock,plain) -to $core_data_registers] \
        [list -from $core_pins(clock,arithmetic) -to $core_pins(data,plain)] \
        [list -from $cfg_clock -to $cfg_data]]]

# Room for every endpoint twice, so that the count of near endpoints is never
# cut short by the path limit.
set path_limit [expr {2 * ([llength [all_registers -data_pins]] + [llength [all_outputs]]) + 1}]

# A query with an empty pin list is an error to the timer, so it is left out
# here and its class is marked.
proc measure {class queries delay} {
    global path_limit near_limit failures
    set worst {}
    set near [dict create]
    foreach query $queries {
        set empty {}
        foreach {option pins} $query {
            if {![llength $pins]} {
                lappend empty $option
            }
        }
        if {[llength $empty]} {
            lappend failures "$class: nothing to time [join $empty {, }]"
            continue
        }
        foreach path [find_timing_paths {*}$query -path_delay $delay -group_path_count 1] {
            set slack [get_property $path slack]
            if {![llength $worst] || $slack < [lindex $worst 0]} {
                set worst [list $slack $path]
            }
        }
        foreach path [find_timing_paths {*}$query -path_delay $delay -group_path_count $path_limit \
                          -endpoint_path_count 1 -slack_max $near_limit] {
            if {[get_property $path slack] < $near_limit} {
                dict set near [get_full_name [get_property $path endpoint]] 1
            }
        }
    }
    list $worst [dict size $near]
}

# WORST PATH OF EACH CLASS
# Hold is a false path between the two clocks, so the crossings are judged on
# their max delay bound at both corners.
set rows {}
set worst_paths {}
foreach {class queries} $classes {
    set class_delay $delay
    set class_check $check
    if {$class eq "crossings"} {
        set class_delay max
        set class_check "max"
    }
    lassign [measure $class $queries $class_delay] worst near_count
    if {![llength $worst]} {
        lappend failures "$class: no $class_check path found"
        lappend rows [list $class $class_check none - - -]
        continue
    }
    lassign $worst slack path
    set endpoint [get_property $path endpoint]
    set startpoint [get_property $path startpoint]
    lappend rows [list $class $class_check [format %.1f $slack] \
        [get_full_name $endpoint] [get_full_name $startpoint] $near_count]
    lappend worst_paths [list $class $class_check $class_delay $startpoint $endpoint]
}

# TABLE
set end_width 8
set start_width 10
foreach row $rows {
    set end_width [expr {max($end_width, [string length [lindex $row 3]])}]
    set start_width [expr {max($start_width, [string length [lindex $row 4]])}]
}
if {[file size $report_file] > 0} {
    say ""
}
say "Worst $check slack of each path class at the $corner corner"
say "layout $layout, parasitics $parasitics ($unannotated drivers unannotated)"
say "constraints $sdc_file, functional mode, propagated clocks"
say "arithmetic prefixes: [join [lmap {prefix count} $prefix_count {format "%s (%d)" $prefix $count}] {, }]"
say ""
set row_format "%-16s %-5s %-6s %10s  %-${end_width}s  %-${start_width}s  %s"
say [format $row_format class check corner "worst ps" endpoint startpoint "under 10 ps"]
foreach row $rows {
    lassign $row class class_check slack endpoint startpoint near_count
    say [format $row_format $class $class_check $corner $slack $endpoint $startpoint $near_count]
}
if {$corner eq "fast"} {
    say "crossings: no hold check (false path), max delay bound shown"
}

# FULL PATHS
# Start and end pin pick the class's own worst path back out. A register is
# named by its instance and its output pin, a port by itself.
set paths [open $paths_file a]
foreach entry $worst_paths {
    lassign $entry class class_check class_delay startpoint endpoint
    set start_name [get_full_name $startpoint]
    if {[string first / $start_name] < 0} {
        set from [list -from $startpoint]
    } else {
        set from [list -from [get_cells -of_objects $startpoint] -through $startpoint]
    }
    with_output_to_variable text {
        report_checks {*}$from -to $endpoint -path_delay $class_delay \
            -format full_clock_expanded -fields {slew cap fanout} -digits 1
    }
    puts $paths "==== $class, $class_check at the $corner corner"
    puts $paths $text
}
close $paths

# VERDICT
say [format "run time %.0f s" [expr {([clock milliseconds] - $start_time) / 1000.0}]]
verdict $failures

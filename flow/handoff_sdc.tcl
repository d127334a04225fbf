# This script runs in the open tool on the routed DEF. The sign-off command's
# port-budget procedure, which the source constraints call, needs the static
# timer's inner commands; the layout program lacks them, so the procedure
# falls back to a simpler search there, which on build r11 chose another
# register than sign-off did (late arrivals 2.1 ps apart at SS). In the open
# tool it chooses as sign-off does.
source [file join [file dirname [info script]] read_corners.tcl]
source [file join [file dirname [info script]] read_layout.tcl]
set corner $::env(VIEW_CORNER)
read_corners [list $corner]
read_layout_def $::env(DESIGN_DEF)
read_spef $::env(SPEF)

# CALL RECORD
# Only calls from the files of the source folder are recorded. The sign-off
# command's own procedures run unrecorded, since the arrival they point at is
# resolved below.
set source_sdc [file normalize $::env(SDC_SOURCE)]
set source_folder [file dirname $source_sdc]
set sdc_calls {}
set constraint_commands {
    create_clock create_generated_clock group_path set_clock_gating_check set_clock_groups
    set_clock_latency set_clock_sense set_clock_transition set_clock_uncertainty set_propagated_clock
    set_sense set_data_check set_disable_timing set_ideal_latency set_ideal_network set_ideal_transition
    set_input_delay set_output_delay set_case_analysis set_logic_dc set_logic_one set_logic_zero
    set_drive set_driving_cell set_input_transition set_load set_fanout_load set_port_fanout_number
    set_max_capacitance set_max_fanout set_max_transition set_min_capacitance set_min_pulse_width
    set_max_time_borrow set_timing_derate set_operating_conditions set_wire_load_mode set_wire_load_model
    set_false_path set_max_delay set_min_delay set_multicycle_path set_max_area set_resistance
}
set exception_commands {
    set_false_path set_max_delay set_min_delay set_multicycle_path set_case_analysis set_clock_groups
    set_disable_timing set_logic_dc set_logic_one set_logic_zero set_clock_sense set_sense
}

proc record_call {command frame arguments} {
    if {[dict get $frame type] ne "source"} {
        return
    }
    set file [file normalize [dict get $frame file]]
    if {[file dirname $file] eq $::source_folder} {
        lappend ::sdc_calls [list $command $arguments $file [dict get $frame line]]
    }
}

foreach command $constraint_commands {
    if {[info commands ::sta::$command] eq "" || [namespace origin ::$command] ne "::sta::$command"} {
        continue
    }
    # The timer reads the first word of each calling frame's command as a
    # list, so the call is built as a list first.
    rename ::$command {}
    proc ::$command {args} [format {
        record_call %1$s [info frame -1] $args
        set call [linsert $args 0 ::sta::%1$s]
        uplevel 1 $call
    } $command]
}

set clock_tree_built 1
source $source_sdc
set_propagated_clock [all_clocks]
lappend sdc_calls [list set_propagated_clock [list [all_clocks]] {} 0]

# OBJECT NAMES
set bus_width {}
foreach port [get_ports *] {
    if {[regexp {^(.*)\[[0-9]+\]$} [get_full_name $port] -> base]} {
        dict incr bus_width $base
    }
}
set all_input_names [lsort [lmap port [all_inputs] {get_full_name $port}]]
set all_output_names [lsort [lmap port [all_outputs] {get_full_name $port}]]

proc object_type {word} {
    if {[regexp {^_[0-9a-f]+_p_([A-Za-z]+)$} $word -> type]} {
        return $type
    }
    return ""
}

proc is_object_list {word} {
    if {[catch {llength $word} count] || $count == 0} {
        return 0
    }
    foreach item $word {
        if {[object_type $item] eq ""} {
            return 0
        }
    }
    return 1
}

proc port_text {ports} {
    set names [lmap port $ports {get_full_name $port}]
    if {[lsort $names] eq $::all_input_names} {
        return {[all_inputs]}
    }
    if {[lsort $names] eq $::all_output_names} {
        return {[all_outputs]}
    }
    set counts {}
    foreach name $names {
        if {[regexp {^(.*)\[[0-9]+\]$} $name -> base]} {
            dict incr counts $base
        }
    }
    set words {}
    foreach name $names {
        if {[regexp {^(.*)\[[0-9]+\]$} $name -> base] && [dict get $counts $base] == [dict get $::bus_width $base]} {
            set name "$base\[*\]"
        }
        if {$name ni $words} {
            lappend words $name
        }
    }
    return "\[get_ports {[join $words]}\]"
}

proc object_text {objects} {
    set groups {}
    foreach object $objects {
        dict lappend groups [object_type $object] $object
    }
    set parts {}
    dict for {type members} $groups {
        switch $type {
            Port { lappend parts [port_text $members] }
            Pin { lappend parts "\[get_pins {[lmap pin $members {get_full_name $pin}]}\]" }
            Instance { lappend parts "\[get_cells {[lmap cell $members {get_full_name $cell}]}\]" }
            Net { lappend parts "\[get_nets {[lmap net $members {get_full_name $net}]}\]" }
            Clock { lappend parts "\[get_clocks {[lmap clock $members {get_name $clock}]}\]" }
            LibertyCell { lappend parts "\[get_lib_cells {[lmap cell $members {string cat */ [get_name $cell]}]}\]" }
            default { error "hand-off SDC: no writer for objects of type $type" }
        }
    }
    if {[llength $parts] == 1} {
        return [lindex $parts 0]
    }
    return "\[concat [join $parts]\]"
}

proc word_text {word} {
    if {[is_object_list $word]} {
        return [object_text $word]
    }
    if {[string is double -strict $word] || [regexp {^[-A-Za-z0-9_.*/]+$} $word]} {
        return $word
    }
    return "{$word}"
}

# CLOCK ARRIVALS
proc clock_arrival {pin clock} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set head [string map {( \\( ) \\) ^ \\^} "($clock ^)"]
    if {![regexp "$head r (\\S+):(\\S+) f (\\S+):(\\S+)" $text -> rise_early rise_late fall_early fall_late]} {
        error "hand-off SDC: no arrival of $clock at [get_full_name $pin]"
    }
    if {[string is double -strict $rise_early]} {
        return [list $rise_early $rise_late]
    }
    return [list $fall_early $fall_late]
}

# PORT DELAYS
# A delay against a reference register becomes a number against the clock
# pin: the register's late arrival for -max and its early one for -min, added
# to input delays and taken off output delays. Sign-off's timer counts an
# output delay from the reference pin on the data's own side, with no
# reconvergence credit. The layout program takes the early arrival for output
# setup instead, and on fb it read outputs up to 43 ps worse than sign-off.
proc split_delay {arguments} {
    set parts [dict create flags {} clock {} reference {} positional {}]
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        switch -- $word {
            -clock { dict set parts clock [lindex $arguments [incr index]] }
            -reference_pin { dict set parts reference [lindex $arguments [incr index]] }
            default {
                if {[string index $word 0] eq "-" && ![string is double -strict $word]} {
                    dict lappend parts flags $word
                } else {
                    dict lappend parts positional $word
                }
            }
        }
    }
    return $parts
}

# REFERENCE REGISTERS
# In shift mode the clock gates are held open by case analysis, and the timer
# here, with the kit's clock gate model, passes no clock edge through such a
# gate, so the registers behind the gates would drop out of the mean and
# another register would be chosen (on build r11, u_sequencer.norm_next_q[1]
# at SS, 21 ps later than sign-off's). The clock tree and its arrivals are
# the same in both modes, and sign-off chose the same register in both at each
# corner, so a mode given the functional table of its corner
# (HANDOFF_REFERENCES) takes the reference registers and arrivals from it.
set reference_notes {}
if {[info exists ::env(HANDOFF_REFERENCES)]} {
    set file [open $::env(HANDOFF_REFERENCES)]
    set functional [read $file]
    close $file
    if {[dict get $functional corner] ne $corner} {
        error "hand-off SDC: the reference table is of the [dict get $functional corner] corner, not $corner"
    }
    set reference_notes [dict get $functional notes]
}

set notes {}
set sdc_references {}
set values {}
set signatures {}
for {set index 0} {$index < [llength $sdc_calls]} {incr index} {
    lassign [lindex $sdc_calls $index] command arguments
    if {$command ni {set_input_delay set_output_delay}} {
        dict set signatures $index [list $command [lmap word $arguments {word_text $word}]]
        continue
    }
    set parts [split_delay $arguments]
    lassign [dict get $parts positional] delay ports
    set clock [dict get $parts clock]
    if {[is_object_list $clock]} {
        set clock [get_name $clock]
    }
    set sides {}
    foreach side {max min} {
        if {"-$side" in [dict get $parts flags]} {
            lappend sides $side
        }
    }
    if {![llength $sides]} {
        set sides {max min}
    }
    set reference [dict get $parts reference]
    dict set signatures $index [list $command $clock [dict get $parts flags] [port_text $ports]]
    foreach side $sides {
        set value $delay
        if {$reference ne ""} {
            if {"-clock_fall" in [dict get $parts flags]} {
                error "hand-off SDC: a delay against the falling edge at a reference pin is not resolved"
            }
            if {![dict exists $sdc_references $clock]} {
                dict set sdc_references $clock [get_full_name $reference]
            }
            set pin [dict get $sdc_references $clock]
            if {$pin ne [get_full_name $reference]} {
                error "hand-off SDC: $clock is referenced to two registers, $pin and [get_full_name $reference]"
            }
            if {![dict exists $notes $clock]} {
                if {[dict size $reference_notes]} {
                    if {![dict exists $reference_notes $clock]} {
                        error "hand-off SDC: the functional table gives no reference register of $clock"
                    }
                    dict set notes $clock [dict get $reference_notes $clock]
                } else {
                    dict set notes $clock [list [get_full_name $reference] {*}[clock_arrival $reference $clock]]
                }
            }
            lassign [dict get $notes $clock] - early late
            set arrival [expr {$side eq "max" ? $late : $early}]
            set value [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
            set value [format %.3f $value]
        }
        dict set values $index $side $value
    }
}

# CORNER TABLE
# The slow session stops here. The fast one writes the SDC, with the -max
# values of the slow table.
set table [open $::env(HANDOFF_TABLE) w]
puts $table [list corner $corner signatures $signatures values $values notes $notes]
close $table
if {![info exists ::env(HANDOFF_SLOW_TABLE)]} {
    exit
}

# WRITER
set file [open $::env(HANDOFF_SLOW_TABLE)]
set slow [read $file]
close $file
if {[dict get $slow signatures] ne $signatures} {
    error "hand-off SDC: the source constraints read differently at the two corners"
}

proc source_lines {file} {
    if {![info exists ::source_text($file)]} {
        set channel [open $file]
        set ::source_text($file) [split [read $channel] \n]
        close $channel
    }
    return $::source_text($file)
}

proc is_label {text} {
    regexp {^# [A-Z0-9][A-Z0-9 ,/()-]*$} $text
}

# The comment of the paragraph that holds a call, and the section label above
proc call_comment {file line} {
    set lines [source_lines $file]
    set block {}
    for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
        set text [string trim [lindex $lines $index]]
        if {$text eq ""} break
        if {[string index $text 0] eq "#"} {
            set block [linsert $block 0 $text]
        } elseif {[llength $block]} {
            break
        }
    }
    set label ""
    for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
        if {[is_label [lindex $lines $index]]} {
            set label [lindex $lines $index]
            break
        }
    }
    if {[is_label [lindex $block 0]]} {
        set block [lrange $block 1 end]
    }
    return [list $label $block]
}

# The file is written under a temporary name, so that a failed run leaves none.
set out [open $::env(HANDOFF_SDC).partial w]
puts $out "# Written by flow/handoff_sdc.tcl from [file tail $source_sdc] on the routed layout of [[ord::get_db_block] getName]."
puts $out "# Times are in ps and loads in fF."
puts $out "#"
puts $out "# Port delays count from the clock edge at the block's clock pin. The source"
puts $out "# sets them against the register nearest the mean clock arrival, whose arrival"
puts $out "# is taken here: its late arrival at SS for -max delays and its early one at FF"
puts $out "# for -min delays, added to input delays and taken off output delays, as the"
puts $out "# sign-off timer counts them. The numbers hold for setup at SS and hold at FF."
if {[dict size $reference_notes]} {
    puts $out "# The reference registers and their arrivals are the functional mode's: the"
    puts $out "# clock tree and its arrivals are the same in both modes."
}
foreach {label table_notes} [list SS [dict get $slow notes] FF $notes] {
    dict for {clock note} $table_notes {
        lassign $note pin early late
        puts $out [format "#   %s at %s: %s, early %.3f, late %.3f" $clock $label $pin $early $late]
    }
}

set last_label ""
set last_block {}
for {set index 0} {$index < [llength $sdc_calls]} {incr index} {
    lassign [lindex $sdc_calls $index] command arguments file line
    if {$file eq ""} {
        set label "# CLOCK TREE"
        set block {{# The layout is timed with its routed clock tree.}}
    } else {
        lassign [call_comment $file $line] label block
    }
    if {$command in $exception_commands && ![llength $block]} {
        error "hand-off SDC: no reason above $command at [file tail $file]:$line"
    }
    if {$label ne $last_label && $label ne ""} {
        puts $out "\n$label"
        set last_label $label
        set last_block {}
    }
    if {$block ne $last_block && [llength $block]} {
        if {$last_block ne "" || $label eq ""} {
            puts $out ""
        }
        puts $out [join $block \n]
        set last_block $block
    }

    if {$command ni {set_input_delay set_output_delay}} {
        puts $out [join [list $command {*}[lindex [dict get $signatures $index] 1]]]
        continue
    }
    lassign [dict get $signatures $index] - clock flags ports
    set flags [lsearch -all -inline -not -regexp $flags {^-(max|min)$}]
    dict for {side value} [dict get $values $index] {
        if {$side eq "max"} {
            set value [dict get $slow values $index max]
        }
        puts $out [join [list $command -clock $clock {*}$flags -$side $value $ports]]
    }
}
close $out
file rename -force $::env(HANDOFF_SDC).partial $::env(HANDOFF_SDC)
puts "hand-off SDC: [llength $sdc_calls] commands written to $::env(HANDOFF_SDC)"

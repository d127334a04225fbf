set platform $::env(FLOW_HOME)/platforms/asap7
set report_file $::env(CHECK_REPORT)
set sdc_file $::env(CHECK_SDC)
set lanes {u_core/u_lane0 u_core/u_lane1}
set low_limit 0.0
set high_limit 105.0

file mkdir [file dirname $report_file]
set report [open $report_file w]
set failures {}

proc say {line} {
    global report
    puts $line
    puts $report $line
}

proc give_up {reason} {
    global report
    say "stage slack: cannot judge, $reason"
    say "result: FAIL"
    close $report
    exit 1
}

# SLOW CORNER
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                   SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
    }
}
read_liberty $lib_dir/fakeram_256x128.lib

# LAYOUT
# A database of the clock tree stage or later has its tree built, so its
# clocks are propagated. Routed databases are timed on extracted wires.
set layout $::env(CHECK_ODB)
if {![file exists $layout]} {
    give_up "no layout $layout"
}
if {![file exists $sdc_file]} {
    give_up "no constraints $sdc_file"
}
read_db $layout
read_sdc $sdc_file
source $platform/setRC.tcl
set stage_number 3
regexp {^(\d)_} [file tail $layout] -> stage_number
set clocks "ideal clocks"
if {$stage_number >= 4} {
    set_propagated_clock [all_clocks]
    set clocks "propagated clocks"
}
if {$stage_number >= 5} {
    # The extraction reaches the timing engine only through a SPEF file.
    set spef [file rootname $report_file].spef
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    set wires "extracted"
} else {
    estimate_parasitics -placement
    set wires "placement estimate"
}

# STAGE OF EACH REGISTER
# Names are taken relative to the lane, without the synthesis suffix and
# bit indices. Both multipliers of a lane form one stage.
set stage_names {operand mul1 mul2 mul3 mul4 add1 add2 add3}
set stage_patterns {
    operand {^(operand_[pq][01]|cosine_copy[01]|sine_copy[01])$}
    mul1    {^u_mul[01]\.(split_rows|split_side)$}
    mul2    {^u_mul[01]\.high_q$}
    mul3    {^u_mul[01]\.round_q$}
    mul4    {^u_mul[01]\.y$}
    add1    {^u_add\.align_q$}
    add2    {^u_add\.sum_q$}
    add3    {^u_add\.y$}
    tag     {^tag_pipe$}
}

proc plain_name {name} {
    string map {\\ {} / .} $name
}

proc stage_of {register} {
    global stage_patterns
    regsub {\$.*$} $register {} register
    regsub {(\[\d+\])+$} $register {} register
    foreach {stage pattern} $stage_patterns {
        if {[regexp $pattern $register]} {
            return $stage
        }
    }
    return ""
}

# SETUP SLACK AT EACH DATA PIN
set slack_of [dict create]
foreach pin [all_registers -edge_triggered -data_pins] {
    set name [plain_name [get_full_name $pin]]
    if {[regexp {^(.*)\.D$} $name -> register]} {
        dict set slack_of $register [get_property $pin slack_max]
    }
}

# WORST SLACK BY LANE AND STAGE
set worst [dict create]
set count [dict create]
set endpoint [dict create]
set unmatched {}
set untimed {}
foreach cell [all_registers -edge_triggered -cells] {
    set register [plain_name [get_full_name $cell]]
    foreach lane $lanes {
        set prefix "[plain_name $lane]."
        if {[string first $prefix $register] != 0} {
            continue
        }
        set stage [stage_of [string range $register [string length $prefix] end]]
        if {$stage eq ""} {
            lappend unmatched $register
            continue
        }
        if {![dict exists $slack_of $register]} {
            lappend untimed $register
            continue
        }
        set slack [dict get $slack_of $register]
        if {$slack eq "INF" || $slack >= 1e20} {
            lappend untimed $register
            continue
        }
        dict incr count "$lane $stage"
        if {![dict exists $worst "$lane $stage"] || $slack < [dict get $worst "$lane $stage"]} {
            dict set worst "$lane $stage" $slack
            dict set endpoint "$lane $stage" $register
        }
    }
}

# REPORT
say "Worst setup slack at the SS corner of the paths ending at each lane stage (ps)"
say "layout $layout ($wires, $clocks), constraints $sdc_file"
say "target from $low_limit to $high_limit ps in every arithmetic stage"
say ""
set header [format "%-16s" lane]
foreach stage $stage_names {
    append header [format " %8s" $stage]
}
say $header
foreach lane $lanes {
    set line [format "%-16s" $lane]
    foreach stage $stage_names {
        if {[dict exists $worst "$lane $stage"]} {
            set slack [dict get $worst "$lane $stage"]
            set mark " "
            if {$slack < $low_limit || $slack > $high_limit} {
                set mark "*"
            }
            append line [format " %7.1f%s" $slack $mark]
        } else {
            append line [format " %8s" none]
        }
    }
    say $line
}
say ""
say [format "%-16s %s" registers "per stage, lane 0 and lane 1"]
foreach stage $stage_names {
    set counts {}
    foreach lane $lanes {
        lappend counts [expr {[dict exists $count "$lane $stage"] ? [dict get $count "$lane $stage"] : 0}]
    }
    say [format "%-16s %s" $stage [join $counts ", "]]
}
foreach lane $lanes {
    if {[dict exists $worst "$lane tag"]} {
        say [format "tag delay of %s (not an arithmetic stage): worst %.1f ps" $lane [dict get $worst "$lane tag"]]
    }
}
say ""

# VERDICT
foreach lane $lanes {
    foreach stage $stage_names {
        if {![dict exists $worst "$lane $stage"]} {
            lappend failures "$lane $stage: no timed register"
            continue
        }
        set slack [dict get $worst "$lane $stage"]
        set where [dict get $endpoint "$lane $stage"]
        if {$slack < $low_limit} {
            lappend failures [format "%s %s: %.1f ps, below %.0f ps at %s" $lane $stage $slack $low_limit $where]
        } elseif {$slack > $high_limit} {
            lappend failures [format "%s %s: %.1f ps, above %.0f ps at %s" $lane $stage $slack $high_limit $where]
        }
    }
}
foreach register [lrange $unmatched 0 9] {
    lappend failures "register in no stage: $register"
}
if {[llength $unmatched] > 10} {
    lappend failures "... [expr {[llength $unmatched] - 10}] more registers in no stage"
}
foreach register [lrange $untimed 0 9] {
    lappend failures "register without a timed data pin: $register"
}
if {[llength $untimed] > 10} {
    lappend failures "... [expr {[llength $untimed] - 10}] more registers without a timed data pin"
}

foreach failure $failures {
    say "FAIL $failure"
}
if {[llength $failures]} {
    say "result: FAIL"
    close $report
    exit 1
}
say "result: PASS"
close $report

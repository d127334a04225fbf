set platform $::env(FLOW_HOME)/platforms/asap7
set report_file $::env(CHECK_REPORT)
set scopes {u_core/u_lane0 u_core/u_lane1 u_core/u_angle}
set load_limit 24
set shown 10

file mkdir [file dirname $report_file]
set report [open $report_file w]

proc say {line} {
    global report
    puts $line
    puts $report $line
}

proc give_up {reason} {
    global report
    say "fanout: cannot judge, $reason"
    say "result: FAIL"
    close $report
    exit 1
}

# LIBRARIES AND LAYOUT
# The Liberty views tell the timing engine which cells are registers.
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                   SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
    }
}
read_liberty $lib_dir/fakeram_256x128.lib

set layout $::env(CHECK_ODB)
if {![file exists $layout]} {
    give_up "no layout $layout"
}
read_db $layout

# LOADS OF EACH REGISTER OUTPUT
# Every input pin on the net counts, and so does a block output port.
# Buffers that repair inserted are loads like any other cell.
set loads {}
set registers [dict create]
foreach cell [all_registers -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    set scope ""
    foreach candidate $scopes {
        if {[string first "[string map {/ .} $candidate]." $name] == 0} {
            set scope $candidate
        }
    }
    if {$scope eq ""} {
        continue
    }
    dict incr registers $scope
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "OUTPUT" || [$iterm getSigType] ne "SIGNAL"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set count 0
        foreach sink [$net getITerms] {
            if {[$sink getIoType] eq "INPUT"} {
                incr count
            }
        }
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "OUTPUT"} {
                incr count
            }
        }
        lappend loads [list $count "$name/[[$iterm getMTerm] getName]" [string map {\\ {}} [$net getName]]]
    }
}

# REPORT
say "Loads on the output net of each register in the lanes and the angle unit"
say "layout $layout, limit $load_limit loads"
say ""
foreach scope $scopes {
    set found [expr {[dict exists $registers $scope] ? [dict get $registers $scope] : 0}]
    say [format "%-16s %6d registers" $scope $found]
}
say ""
set loads [lsort -integer -decreasing -index 0 $loads]
say [format "%5s  %-60s %s" loads "register output" net]
foreach entry [lrange $loads 0 [expr {$shown - 1}]] {
    lassign $entry count pin net
    say [format "%5d  %-60s %s" $count $pin $net]
}
say ""

# VERDICT
set failures {}
foreach scope $scopes {
    if {![dict exists $registers $scope]} {
        lappend failures "no register found in $scope"
    }
}
set over 0
foreach entry $loads {
    lassign $entry count pin net
    if {$count > $load_limit} {
        incr over
        if {$over <= $shown} {
            lappend failures "$pin drives $count loads"
        }
    }
}
if {$over > $shown} {
    lappend failures "... [expr {$over - $shown}] more register outputs over $load_limit loads"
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

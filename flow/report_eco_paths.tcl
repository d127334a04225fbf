source [file join [file dirname [info script]] read_corners.tcl]
read_corners {slow fast}
read_db $::env(DESIGN_ODB)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF)
}

set mode $::env(MODE)
set clock_tree_built 1
read_sdc constraints/svd_engine_$mode.sdc
set_propagated_clock [all_clocks]

# NETS OF THE CHANGE
# Every net that a pin of the change list joins, with setup at SS and hold at
# FF on the worst path through it.
set nets {}
set file [open $::env(ECO_CHANGES)]
while {[gets $file line] >= 0} {
    set fields [regexp -inline -all {\S+} [lindex [split $line "#"] 0]]
    if {[lindex $fields 0] eq "pin" && [lindex $fields 4] ni $nets && ![string match spare_*_low [lindex $fields 4]]} {
        lappend nets [lindex $fields 4]
    }
}
close $file

proc worst {net delay scene} {
    set paths [find_timing_paths -through [get_nets $net] -path_delay $delay -scenes $scene]
    if {[llength $paths] == 0} {
        return "untimed"
    }
    return [format "%.1f" [get_property [lindex $paths 0] slack]]
}

set report [open $::env(REPORT) a]
puts $report "$mode mode: net, setup slack at SS, hold slack at FF (ps)"
foreach net [lsort $nets] {
    puts $report [format "  %-28s %9s %9s" $net [worst $net max slow] [worst $net min fast]]
}
close $report

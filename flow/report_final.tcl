source [file join [file dirname [info script]] read_corners.tcl]
read_corners {slow fast}
read_db $::env(DESIGN_ODB)

# PARASITICS
# The flow's extraction, read for each corner
foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF)
}

# Functional mode with the tree built
set clock_tree_built 1
read_sdc constraints/svd_engine_func.sdc
set_propagated_clock [all_clocks]

set summary_file $::env(SUMMARY)
set report [file rootname $summary_file]_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay max -scenes slow -format end -group_path_count 40 -digits 1 >> $report
report_checks -path_delay min -scenes fast -format end -group_path_count 40 -digits 1 >> $report

# CELLS
# Filler, decap and tap cells are not counted.
set block [ord::get_db_block]
set cells 0
set cell_area 0
set vt_count [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
        dict incr vt_count $vt
    }
}
set row_area 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set dbu [$block getDbUnitsPerMicron]

# ROUTING
# Violations left in the router's last report. The overflow is the one that
# the global router left after its last incremental route, summed over the
# gcell edges of its last congestion report.
set drc [open $::env(DRC_REPORT)]
set violations [regexp -all -line {^\s*violation type:} [read $drc]]
close $drc
set overflow 0
set congestion [open $::env(GRT_CONGESTION)]
foreach {- tracks} [regexp -all -inline {congestion:(\d+)} [read $congestion]] {
    incr overflow $tracks
}
close $congestion

# CONNECTIVITY
# Signal nets with two or more pins and no wire, and supply pins of cells
# that are left without a net.
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}
set open_supply 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supply
        }
    }
}

# SUMMARY
set summary [open $summary_file w]
puts $summary "setup WNS at SS          [format %.1f [worst_slack -max -corner slow]] ps"
puts $summary "setup TNS at SS          [format %.1f [total_negative_slack -max -corner slow]] ps"
puts $summary "hold WNS at FF           [format %.1f [worst_slack -min -corner fast]] ps"
puts $summary "hold TNS at FF           [format %.1f [total_negative_slack -min -corner fast]] ps"
puts $summary "hold WNS at SS           [format %.1f [worst_slack -min -corner slow]] ps"

# Worst slack of each path group, the exceptions' paths under "path delay"
foreach {check corner} {setup slow hold fast} {
    set side [dict get {setup max hold min} $check]
    with_output_to_variable text {report_checks -path_delay $side -scenes $corner -format slack_only}
    foreach {- group slack} [regexp -all -inline -line {^(\S.*\S)\s+(-?\d+\.\d+)$} $text] {
        puts $summary [format "%-24s %.1f ps" "$check at [dict get {slow SS fast FF} $corner], $group" $slack]
    }
}
puts $summary "router DRC violations    $violations"
puts $summary "global route overflow    $overflow"
puts $summary "unrouted nets            $unrouted"
puts $summary "open supply pins         $open_supply"
puts $summary "cells                    $cells"
puts $summary "cell area                [format %.0f [expr {$cell_area / $dbu / $dbu}]] um2"
puts $summary "utilization of rows      [format %.1f [expr {100.0 * $cell_area / $row_area}]] %"
puts $summary "SLVT share               [format %.1f [expr {100.0 * [dict get $vt_count SL] / $cells}]] % ([dict get $vt_count SL] cells)"
close $summary

# SLOW CORNER
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                   SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
    }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_db $::env(DESIGN_ODB)

# Functional mode: scan_en held low, derates and uncertainty from the SDC
read_sdc constraints/svd_engine_func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

set report $::env(REPORT)
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay max -format end -group_path_count 40 -digits 1 >> $report

# SUMMARY
set block [ord::get_db_block]
set cells 0
set cell_area 0
set vt_count [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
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
set summary [open [file join [file dirname $report] 3_place_summary.txt] w]
puts $summary "placed cells             [format %d $cells]"
puts $summary "cell area                [format %.0f [expr {$cell_area / $dbu / $dbu}]] um2"
puts $summary "utilization of rows      [format %.1f [expr {100.0 * $cell_area / $row_area}]] %"
puts $summary "SLVT share               [format %.1f [expr {100.0 * [dict get $vt_count SL] / $cells}]] % ([dict get $vt_count SL] cells)"
puts $summary "LVT, RVT                 [dict get $vt_count L], [dict get $vt_count R]"
puts $summary "setup WNS at SS          [format %.1f [sta::worst_slack -max]] ps"
puts $summary "setup TNS at SS          [format %.1f [sta::total_negative_slack -max]] ps"
close $summary

# Timing view of one corner, and the abstract, from the routed database.
# Each corner is written in a session of its own, so that the fast view gets
# no slow-corner delays.
source [file join [file dirname [info script]] read_corners.tcl]
set corner $::env(VIEW_CORNER)
read_corners [list $corner]
read_db $::env(DESIGN_ODB)
read_spef $::env(SPEF)

set clock_tree_built 1
set timing_view 1
read_sdc constraints/svd_engine_func.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name svd_engine_$corner -corner $corner $::env(VIEW_LIB)
# ABSTRACT
# Every layer in use is closed over the die, except the keep-out at the
# south-west corner, which the chip routes through. The writer closes the
# whole die, so each full-die rectangle is cut into two around the keep-out.
if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set width [expr {[$die dx] / double($dbu)}]
    set height [expr {[$die dy] / double($dbu)}]
    set keep_right [expr {round($width / 5.0 * $dbu) / double($dbu)}]
    set keep_top [expr {round($height / 3.0 * $dbu) / double($dbu)}]
    set file [open $::env(VIEW_LEF)]
    set text [read $file]
    close $file
    set full [format {RECT  0 0 %s %s ;} [expr {$width}] [expr {$height}]]
    set cut [format "RECT  0 %s %s %s ;\n     RECT  %s 0 %s %s ;" $keep_top $width $height $keep_right $width $keep_top]
    set count [regsub -all -- [string map {. \\.} $full] $text $cut text]
    if {$count == 0} {
        error "abstract: no full-die obstruction found to cut around the keep-out"
    }
    set file [open $::env(VIEW_LEF) w]
    puts -nonewline $file $text
    close $file
    puts "abstract: $count layers opened over the keep-out ($keep_right x $keep_top um)"
}

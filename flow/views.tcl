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

# The first line of each view names this script, in place of the writer's own.
proc name_generator {path comment} {
    set file [open $path]
    set text [read $file]
    close $file
    if {[regexp {^(#|/\*) generated-by:[^\n]*\n} $text line]} {
        set text [string range $text [string length $line] end]
    }
    set file [open $path w]
    puts -nonewline $file "$comment\n$text"
    close $file
}
name_generator $::env(VIEW_LIB) "/* Written by flow/views.tcl from the routed layout of svd_engine at the $corner corner. */"

# ABSTRACT
# Every layer in use is closed over the die, except over the keep-out at the
# south-west corner, which the chip routes through. The writer closes the
# whole die, so each full-die rectangle is cut around the keep-out as the
# database holds it: the routing obstruction on each metal layer, and the
# placement blockage on the layers that have no obstruction.
if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
    name_generator $::env(VIEW_LEF) "# Written by flow/views.tcl from the routed layout of svd_engine."
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

    set keepout {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        dict lappend keepout [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set placement {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend placement [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {![llength $placement] || ![dict size $keepout]} {
        file delete $::env(VIEW_LEF)
        error "abstract: the database holds no keep-out"
    }

    # Rectangles minus one box, in database units
    proc cut_box {rects box} {
        lassign $box x1 y1 x2 y2
        set pieces {}
        foreach rect $rects {
            lassign $rect left bottom right top
            if {$x1 >= $right || $x2 <= $left || $y1 >= $top || $y2 <= $bottom} {
                lappend pieces $rect
                continue
            }
            if {$y2 < $top} { lappend pieces [list $left $y2 $right $top] }
            if {$y1 > $bottom} { lappend pieces [list $left $bottom $right $y1] }
            if {$x1 > $left} { lappend pieces [list $left [expr {max($y1, $bottom)}] $x1 [expr {min($y2, $top)}]] }
            if {$x2 < $right} { lappend pieces [list $x2 [expr {max($y1, $bottom)}] $right [expr {min($y2, $top)}]] }
        }
        return $pieces
    }
    proc microns {value} {
        expr {$value / double($::dbu)}
    }

    set file [open $::env(VIEW_LEF)]
    set lines [split [read $file] \n]
    close $file
    set out {}
    set layer ""
    set opened {}
    foreach line $lines {
        if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
            lappend out $line
            continue
        }
        if {![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]
            || [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}] ne $die_box} {
            lappend out $line
            continue
        }
        set rects [list $die_box]
        foreach box [expr {[dict exists $keepout $layer] ? [dict get $keepout $layer] : $placement}] {
            set rects [cut_box $rects $box]
        }
        foreach rect $rects {
            lappend out "${indent}RECT  [join [lmap value $rect {format %.10g [microns $value]}]] ;"
        }
        lappend opened $layer
    }
    if {![llength $opened]} {
        file delete $::env(VIEW_LEF)
        error "abstract: no full-die obstruction found to cut around the keep-out"
    }
    set file [open $::env(VIEW_LEF) w]
    puts -nonewline $file [join $out \n]
    close $file
    puts "abstract: [llength $opened] layers opened over the keep-out: $opened"
}

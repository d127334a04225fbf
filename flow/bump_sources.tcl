# BUMPS
# Each rail has 16 um pads on a 50 um grid, and a pad feeds the M9 straps of
# its net that run under it. The VSS grid sits half a pitch off the VDD grid
# in both directions. Points go every 2 um along each strap under a pad.
set bump_pitch 50.0
set pad_size 16.0
set point_step 2.0
set bump_origin {VDD {25.0 25.0} VSS {50.0 50.0}}

set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/fakeram_256x128.lef
read_def $::env(SOURCES_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / $dbu}]
set die_height [expr {[$die yMax] / $dbu}]

# SOURCES
set out [open $::env(SOURCES_OUT) w]
puts $out "\[power\]"
foreach net_name {VDD VSS} {
    # M9 straps, as centre x, low y and high y
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                                     [expr {[$box yMin] / $dbu}] [expr {[$box yMax] / $dbu}]]
            }
        }
    }

    set points {}
    set pads 0
    lassign [dict get $bump_origin $net_name] x0 y0
    for {set cx $x0} {$cx - $pad_size / 2 < $die_width} {set cx [expr {$cx + $bump_pitch}]} {
        for {set cy $y0} {$cy - $pad_size / 2 < $die_height} {set cy [expr {$cy + $bump_pitch}]} {
            set fed 0
            foreach strap $straps {
                lassign $strap x low high
                if {abs($x - $cx) > $pad_size / 2} {
                    continue
                }
                for {set y [expr {$cy - $pad_size / 2}]} {$y <= $cy + $pad_size / 2} {set y [expr {$y + $point_step}]} {
                    if {$y >= $low && $y <= $high} {
                        lappend points [format {["M9", %.3f, %.3f]} $x $y]
                        set fed 1
                    }
                }
            }
            incr pads $fed
        }
    }
    puts $out "sources.$net_name = \[\n    [join $points ",\n    "],\n\]"
    puts "$net_name: $pads bumps, [llength $points] points on [llength $straps] M9 straps"
}
close $out

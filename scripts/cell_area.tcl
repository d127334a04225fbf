set report_file $::env(CHECK_REPORT)
set layout $::env(CHECK_ODB)
set tolerance 0.1

source [file join [file dirname [info script]] report_lines.tcl]
open_report $report_file

# LIBRARIES AND LAYOUT
# The Liberty views tell registers from logic, and a cell without one has
# no class.
source flow/read_corners.tcl
read_corners slow
if {![file exists $layout]} {
    give_up "no layout $layout"
}
read_db $layout
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc box_area {inst} {
    set box [$inst getBBox]
    expr {double([$box dx]) * [$box dy]}
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# CLOCK TREE
# Buffers, inverters and clock gates reached from a clock port through
# cells of the same kinds
set clock_cells {}
set queue {}
foreach bterm [$block getBTerms] {
    if {[$bterm getNet] ne "NULL" && [[$bterm getNet] getSigType] eq "CLOCK"} {
        lappend queue [$bterm getNet]
    }
}
if {![llength $queue]} {
    give_up "no clock port in $layout"
}
set seen {}
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
        continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]} {
            continue
        }
        if {[regexp {^ICG} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] ne "CLK"} {
            continue
        }
        dict set clock_cells [$inst getName] 1
        lappend queue [output_net $inst]
    }
}

# PORT BUFFERS
# flow/port_buffers.tcl leaves one buffer alone on the net of each signal
# port. Hold repair later put delay cells between some input ports and their
# buffers, so the walk from the port passes hold cells.
set port_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    set from NULL
    while {$net ne "NULL"} {
        set cells [lmap iterm [$net getITerms] {expr {[$iterm getInst] eq $from ? [continue] : [$iterm getInst]}}]
        if {[llength $cells] != 1} {
            break
        }
        set cell [lindex $cells 0]
        set master [[$cell getMaster] getName]
        if {[regexp {^BUF} $master]} {
            dict set port_buffers [$cell getName] 1
            break
        }
        if {![regexp {^HB} $master]} {
            break
        }
        set next NULL
        foreach iterm [$cell getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne $net} {
                set next [$iterm getNet]
            }
        }
        set from $cell
        set net $next
    }
}

# CLASSES
# Taken in this order, so each cell lands in the first class that fits.
set class_titles {
    logic     {logic (combinational)}
    registers {registers (flops and latches)}
    clock     {clock tree (buffers, inverters, ICG)}
    hold      {hold cells (HB)}
    port      {port buffers}
    taps      {taps (TAPCELL)}
}
set counts {}
set areas {}
set unclassified {}
set liberty {}
set total 0.0
set total_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [box_area $inst]

    # The floorplan check's rule: every cell but macros, filler and decap
    if {![$master isBlock] && [$master getType] ne "CORE_SPACER" && ![string match FILLER* $name]} {
        set total [expr {$total + $area}]
        incr total_cells
    }

    if {![dict exists $liberty $name]} {
        set cells [get_lib_cells -quiet */$name]
        dict set liberty $name [expr {![llength $cells] ? "none" : [get_property [lindex $cells 0] is_sequential] ? "sequential" : "combinational"}]
    }
    if {[$master isBlock]} {
        set class sram
    } elseif {[$master getType] eq "CORE_SPACER" || [string match FILLER* $name]} {
        set class [expr {[string match DECAP* $name] ? "decap" : "filler"}]
    } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
        set class taps
    } elseif {[regexp {^HB} $name]} {
        set class hold
    } elseif {[dict exists $clock_cells [$inst getName]] || [regexp {^ICG} $name]} {
        set class clock
    } elseif {[dict exists $port_buffers [$inst getName]]} {
        set class port
    } elseif {[dict get $liberty $name] eq "sequential"} {
        set class registers
    } elseif {[dict get $liberty $name] eq "combinational"} {
        set class logic
    } else {
        lappend unclassified "[$inst getName] ($name, [$master getType]) has no Liberty view and no class"
        continue
    }
    dict incr counts $class
    dict set areas $class [expr {([dict exists $areas $class] ? [dict get $areas $class] : 0.0) + $area}]
}

proc um2 {area} {
    global dbu
    expr {$area / double($dbu) / $dbu}
}

proc row {title class} {
    global counts areas total
    set count [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]
    set area [expr {[dict exists $areas $class] ? [dict get $areas $class] : 0.0}]
    say [format "%-38s %8d %11.2f %6.1f%%" $title $count [um2 $area] [expr {100.0 * $area / $total}]]
    return $area
}

# REPORT
say "Cell area by class of $layout"
say "Cell area counts every cell but the SRAM macros, filler and decap cells, as scripts/check_floorplan.tcl does."
say ""
say [format "%-38s %8s %11s %7s" class cells "area um2" share]
set sum 0.0
set summed 0
foreach {class title} $class_titles {
    set sum [expr {$sum + [row $title $class]}]
    incr summed [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]
}
say [format "%-38s %8d %11.2f" "sum of the classes" $summed [um2 $sum]]
say [format "%-38s %8d %11.2f" "cell area" $total_cells [um2 $total]]
set taps [expr {[dict exists $areas taps] ? [dict get $areas taps] : 0.0}]
say [format "%-38s %8s %11.2f" "cell area without taps" "" [um2 [expr {$total - $taps}]]]
say ""
say "Not part of the cell area"
say [format "%-38s %8s %11s" class cells "area um2"]
foreach {class title} {filler {filler cells} decap {decap cells} sram {SRAM macros}} {
    say [format "%-38s %8d %11.2f" $title [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}] \
        [um2 [expr {[dict exists $areas $class] ? [dict get $areas $class] : 0.0}]]]
}
say ""
say "Clock tree cells are those reached from a clock port through buffers, inverters and clock gates."
say "Port buffers are the buffers that each signal port reaches through its own net and any hold cells on it."
say ""

# VERDICT
set failures [lrange $unclassified 0 9]
if {[llength $unclassified] > 10} {
    lappend failures "... [expr {[llength $unclassified] - 10}] more cells without a class"
}
if {abs([um2 $sum] - [um2 $total]) > $tolerance} {
    lappend failures [format "classes add up to %.2f um2, the cell area is %.2f um2" [um2 $sum] [um2 $total]]
}
verdict $failures

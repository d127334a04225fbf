set def_file $::env(CHECK_DEF)
set config_file flow/config.mk
set target_utilization 62.0
set utilization_margin 2.0

# SETTINGS
# Plain assignments of flow/config.mk; DIE_WIDTH and the like may be overridden in the environment.
set settings {}
set config [open $config_file]
while {[gets $config line] >= 0} {
    if {[regexp {^\s*(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $config
foreach name {DIE_WIDTH DIE_HEIGHT MACRO_HALO_CHANNEL MACRO_HALO_SOUTH} {
    if {[info exists ::env($name)]} {
        dict set settings $name $::env($name)
    }
}

# LAYOUT
source flow/read_layout.tcl
read_layout_def $def_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
source flow/memory_row.tcl

set failures 0
set passes 0
proc verdict {name problems} {
    global failures passes
    if {[llength $problems]} {
        incr failures
        puts "FAIL $name"
        foreach problem [lrange $problems 0 9] {
            puts "     $problem"
        }
        if {[llength $problems] > 10} {
            puts "     ... [expr {[llength $problems] - 10}] more"
        }
    } else {
        incr passes
        puts "PASS $name"
    }
}

proc overlaps {box x1 y1 x2 y2} {
    expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}
}

# True when a routed wire has a segment or via in the box.
set wire_path_itr [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set wire_path_shape [odb::dbWirePathShape]
proc wire_in_box {wire x1 y1 x2 y2} {
    global wire_path_itr wire_path wire_path_shape
    $wire_path_itr begin $wire
    while {[$wire_path_itr getNextPath $wire_path]} {
        while {[$wire_path_itr getNextShape $wire_path_shape]} {
            if {[overlaps [$wire_path_shape cget -shape] $x1 $y1 $x2 $y2]} {
                return 1
            }
        }
    }
    return 0
}

# The first metal layer outside the list that a routed wire has a segment on,
# or an empty string. A via beyond the list also lands on a segment there.
proc wire_layer_outside {wire layers} {
    global wire_path_itr wire_path wire_path_shape
    $wire_path_itr begin $wire
    while {[$wire_path_itr getNextPath $wire_path]} {
        while {[$wire_path_itr getNextShape $wire_path_shape]} {
            set shape [$wire_path_shape cget -shape]
            if {[$shape isVia]} {
                continue
            }
            set layer [[$shape getTechLayer] getName]
            if {[string match M* $layer] && $layer ni $layers} {
                return $layer
            }
        }
    }
    return ""
}

set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set core [$block getCoreArea]

# OUTLINE
set problems {}
if {abs($die_width - [dict get $settings DIE_WIDTH]) > 0.01 || abs($die_height - [dict get $settings DIE_HEIGHT]) > 0.01} {
    lappend problems "die is $die_width x $die_height um, settings give [dict get $settings DIE_WIDTH] x [dict get $settings DIE_HEIGHT]"
}
set aspect [expr {$die_width / $die_height}]
if {$aspect < 1.6 || $aspect > 1.8} {
    lappend problems "die is [format %.2f $aspect] wide to 1 tall, not about 1.7"
}
verdict "outline about 1.7 to 1" $problems

# KEEP-OUT
# A fifth of the die wide and a third tall at the south-west corner.
set keep_x2 [expr {round($die_width / 5.0 * $dbu)}]
set keep_y2 [expr {round($die_height / 3.0 * $dbu)}]
set problems {}
foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] 0 0 $keep_x2 $keep_y2]} {
        lappend problems "cell [$inst getName] ([[$inst getMaster] getName])"
    }
}
foreach row [$block getRows] {
    if {[overlaps [$row getBBox] 0 0 $keep_x2 $keep_y2]} {
        lappend problems "row [$row getName]"
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[overlaps $box 0 0 $keep_x2 $keep_y2]} {
                lappend problems "power shape of [$net getName] on [[$box getTechLayer] getName]"
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && [wire_in_box $wire 0 0 $keep_x2 $keep_y2]} {
        lappend problems "signal wire of [$net getName]"
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[overlaps $box 0 0 $keep_x2 $keep_y2]} {
                lappend problems "pin [$bterm getName]"
            }
        }
    }
}
# The keep-out must also stay closed to placement and to routing on every layer
set covered {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $keep_x2 && [$box yMax] >= $keep_y2} {
        dict set covered placement 1
    }
}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $keep_x2 && [$box yMax] >= $keep_y2} {
        dict set covered [[$box getTechLayer] getName] 1
    }
}
if {![dict exists $covered placement]} {
    lappend problems "no placement blockage covers it"
}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && ![dict exists $covered [$layer getName]]} {
        lappend problems "no routing obstruction covers it on [$layer getName]"
    }
}
verdict "keep-out empty and closed" $problems

# UTILIZATION
# Standard cells and taps over the core less the macros with their halos and
# the keep-out, counted once where they overlap. Filler cells of a routed
# layout only take up the space left, so they are not counted.
set halo_x [expr {round([dict get $settings MACRO_HALO_CHANNEL] * $dbu)}]
set halo_y [expr {round([dict get $settings MACRO_HALO_SOUTH] * $dbu)}]
set closed [list [list [$core xMin] [$core yMin] $keep_x2 $keep_y2]]
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        lappend closed [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                            [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
    } elseif {[[$inst getMaster] getType] ne "CORE_SPACER" && ![string match FILLER* [[$inst getMaster] getName]]} {
        set cell_area [expr {$cell_area + double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
    }
}
set xs [list [$core xMin] [$core xMax]]
set ys [list [$core yMin] [$core yMax]]
foreach box $closed {
    lassign $box x1 y1 x2 y2
    lappend xs [expr {max([$core xMin], min([$core xMax], $x1))}] [expr {max([$core xMin], min([$core xMax], $x2))}]
    lappend ys [expr {max([$core yMin], min([$core yMax], $y1))}] [expr {max([$core yMin], min([$core yMax], $y2))}]
}
set xs [lsort -integer -unique $xs]
set ys [lsort -integer -unique $ys]
set free_area 0.0
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x1 [lindex $xs $i]
    set x2 [lindex $xs $i+1]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
        set y1 [lindex $ys $j]
        set y2 [lindex $ys $j+1]
        set open 1
        foreach box $closed {
            lassign $box bx1 by1 bx2 by2
            if {$x1 >= $bx1 && $x2 <= $bx2 && $y1 >= $by1 && $y2 <= $by2} {
                set open 0
                break
            }
        }
        if {$open} {
            set free_area [expr {$free_area + double($x2 - $x1) * ($y2 - $y1)}]
        }
    }
}
set utilization [expr {100.0 * $cell_area / $free_area}]
set problems {}
if {abs($utilization - $target_utilization) > $utilization_margin} {
    lappend problems [format "%.1f%% of the free area (%.0f of %.0f um2), target %.0f%% within %.0f points" \
        $utilization [expr {$cell_area / $dbu / $dbu}] [expr {$free_area / $dbu / $dbu}] $target_utilization $utilization_margin]
}
puts [format "     utilization %.1f%%: %.0f um2 of cells in %.0f um2" $utilization \
    [expr {$cell_area / $dbu / $dbu}] [expr {$free_area / $dbu / $dbu}]]
verdict "utilization near 62% of the free area" $problems

# MACROS
set problems {}
if {[llength $macros] != 12} {
    lappend problems "[llength $macros] macros, expected 12"
}
set by_x [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
set slot 0
foreach {name pattern} $memory_row {
    set inst [lindex $by_x $slot]
    if {$inst eq ""} {
        break
    }
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set expected [expr {$slot % 2 == 0 ? "MY" : "R0"}]
    if {$orient ni {R0 MY}} {
        lappend problems "[$inst getName] is $orient, only R0 and MY keep its pins on a vertical edge"
    } elseif {$orient ne $expected} {
        lappend problems "[$inst getName] is $orient, its pins must face its pair's channel ($expected)"
    }
    if {![regexp $pattern [$inst getName]]} {
        lappend problems "slot $slot from the west holds [$inst getName], expected $name"
    }
    if {[$core yMax] - [$box yMax] > $dbu} {
        lappend problems "[$inst getName] is not in the row along the north edge of the core"
    }
    if {$slot % 2 == 1} {
        set channel [expr {([$box xMin] - [[[lindex $by_x $slot-1] getBBox] xMax]) / double($dbu)}]
        if {$channel < 8.0 || $channel > 12.0} {
            lappend problems "channel of $channel um west of [$inst getName], not 8 to 12 um"
        }
    }
    incr slot
}
verdict "macros in the north row, in order, R0 and MY facing in pairs" $problems

# PINS
# Edge of each port, by name; the west pins stand above the keep-out and the
# clock and core reset at the middle of the north edge.
set edges {
    {^(load_|unload_)} north {M5 M7}
    {^core_(clk|rst_n)$} north {M5 M7}
    {^(done|cfg_|scan_)} west {M4 M6}
}
set problems {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set side ""
    foreach {pattern edge layers} $edges {
        if {[regexp $pattern $name]} {
            set side $edge
            set allowed $layers
            break
        }
    }
    if {$side eq ""} {
        lappend problems "$name has no edge in the pin table"
        continue
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        lappend problems "$name is not placed"
        continue
    }
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer ni $allowed} {
                lappend problems "$name is on $layer, not on [join $allowed { or }]"
            }
            if {$side eq "north" && [$box yMax] != [$die yMax]} {
                lappend problems "$name is not on the north edge"
            }
            if {$side eq "west" && ([$box xMin] != [$die xMin] || [$box yMin] < $keep_y2)} {
                lappend problems "$name is not on the west edge above the keep-out"
            }
            if {[regexp {^core_(clk|rst_n)$} $name] && abs(([$box xMin] + [$box xMax]) / 2.0 - [$die xMax] / 2.0) > 0.05 * [$die dx]} {
                lappend problems "$name is not at the middle of the north edge"
            }
        }
    }
}
verdict "pins on their edges and layers" $problems

# ROUTING LAYERS
# Signals on M1 to M7; M8 and M9 carry supplies only.
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set problems {}
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    if {[dict get $settings $name] ni $signal_layers} {
        lappend problems "$name is [dict get $settings $name]"
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set layer [wire_layer_outside $wire $signal_layers]
        if {$layer ne ""} {
            lappend problems "[$net getName] is routed on $layer"
        }
    }
}
verdict "signal routing on M1 to M7" $problems

puts "floorplan: $passes passed, $failures failed"
exit [expr {$failures > 0}]

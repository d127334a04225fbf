# SPARE CELLS
# Runs on the first global placement, after the scan stitch, so that the
# spare flops join no chain. Each cluster holds one set of spare gates, a
# spare scan flop and a tie-high and tie-low cell of its own, which hold
# every spare input. The clusters are placed on free sites, fixed, and then
# left alone by repair, the clock tree and the detailed placer.
source [file join [file dirname [info script]] outline.tcl]
set db [ord::get_db]

# CLUSTER
# Kind, master and the tie cell that holds its inputs. The NAND, AOI, XOR
# and AO gates go on the tie-high cell and the rest on the tie-low cell, so
# that each carries about half of the 30 inputs.
set spare_kinds {
    inv0  INVx2_ASAP7_75t_L   low
    inv1  INVx2_ASAP7_75t_L   low
    buf0  BUFx2_ASAP7_75t_L   low
    buf1  BUFx2_ASAP7_75t_L   low
    nand0 NAND2x1_ASAP7_75t_L high
    nand1 NAND2x1_ASAP7_75t_L high
    nor0  NOR2x1_ASAP7_75t_L  low
    nor1  NOR2x1_ASAP7_75t_L  low
    aoi0  AOI22x1_ASAP7_75t_L high
    oai0  OAI22x1_ASAP7_75t_L low
    xor0  XOR2x1_ASAP7_75t_L  high
    ao0   AO22x1_ASAP7_75t_L  high
    dff0  SDFHx1_ASAP7_75t_L  low
}
set tie_cells {high {tiehi0 TIEHIx1_ASAP7_75t_L H} low {tielo0 TIELOx1_ASAP7_75t_L L}}

# Kinds that the band's clusters drop where the room is short
set band_drop [expr {$::env(SPARE_BAND_REDUCED) ? {xor0 buf1} : {}}]
set band_pitch $::env(SPARE_BAND_PITCH)

# CLUSTER CENTRES
# Register channels and end strips, each 86 um tall: two clusters at a
# quarter and three quarters of the height.
set strip_height [expr {$core_top - $band_top}]
set centres {}
set channel 0
foreach span $channels {
    lassign $span left right
    set x [expr {($left + $right) / 2.0}]
    dict set centres ch${channel}_south [list $x [expr {$band_top + 0.25 * $strip_height}] channel]
    dict set centres ch${channel}_north [list $x [expr {$band_top + 0.75 * $strip_height}] channel]
    incr channel
}
set west_x [expr {($core_left + [lindex $macro_left 0] - $halo_channel) / 2.0}]
set east_x [expr {([lindex $macro_left end] + $macro_width + $halo_channel + $core_right) / 2.0}]
foreach {side x} [list west $west_x east $east_x] {
    dict set centres ${side}_south [list $x [expr {$band_top + 0.25 * $strip_height}] strip]
    dict set centres ${side}_north [list $x [expr {$band_top + 0.75 * $strip_height}] strip]
}

# Logic band: a lattice of diamonds of the pitch as radius, in rows one
# pitch apart and shifted by one pitch from row to row, covers every point
# within the pitch (Manhattan) of a centre with half the centres of a square
# grid. Points of the band that the channel and strip clusters already cover
# need no band cluster, and the lattice offset with the fewest clusters is
# kept. Centres in the keep-out or outside the band move to its edge.
proc in_band {x y geometry} {
    dict with geometry {
        if {$x < $core_left || $x > $core_right || $y < $core_bottom || $y > $band_top} {
            return 0
        }
        return [expr {!($x < $keepout_right && $y < $keepout_top)}]
    }
}

proc into_band {x y geometry} {
    dict with geometry {
        set x [expr {min(max($x, $core_left + 3.0), $core_right - 3.0)}]
        set y [expr {min(max($y, $core_bottom + 1.0), $band_top - 1.0)}]
        if {$x < $keepout_right && $y < $keepout_top} {
            if {$keepout_right - $x < $keepout_top - $y} {
                set x [expr {$keepout_right + 3.0}]
            } else {
                set y [expr {$keepout_top + 1.0}]
            }
        }
    }
    list $x $y
}

proc covered {x y points pitch} {
    foreach point $points {
        lassign $point px py
        if {abs($x - $px) + abs($y - $py) <= $pitch} {
            return 1
        }
    }
    return 0
}

# The samples that no centre of the list covers
proc uncovered {samples centres pitch} {
    lmap sample $samples {expr {[covered {*}$sample $centres $pitch] ? [continue] : $sample}}
}

set geometry [dict create core_left $core_left core_right $core_right core_bottom $core_bottom \
    band_top $band_top keepout_right $keepout_right keepout_top $keepout_top]
set samples {}
for {set y [expr {$core_bottom + 0.5}]} {$y < $band_top} {set y [expr {$y + 2.0}]} {
    for {set x [expr {$core_left + 0.5}]} {$x < $core_right} {set x [expr {$x + 2.0}]} {
        if {[in_band $x $y $geometry]} {
            lappend samples [list $x $y]
        }
    }
}
set fixed_points [lmap {name entry} $centres {lrange $entry 0 1}]
set samples [uncovered $samples $fixed_points $band_pitch]

set best {}
foreach shift_x {0.0 0.25 0.5 0.75} {
    foreach shift_y {0.0 0.25 0.5 0.75} {
        set points {}
        set row 0
        for {set y [expr {$core_bottom + $shift_y * $band_pitch}]} {$y < $band_top + $band_pitch} {set y [expr {$y + $band_pitch}]} {
            set offset [expr {($row % 2) * $band_pitch + $shift_x * 2 * $band_pitch - 2 * $band_pitch}]
            for {set x [expr {$core_left + $offset}]} {$x < $core_right + $band_pitch} {set x [expr {$x + 2 * $band_pitch}]} {
                set point [into_band $x $y $geometry]
                if {[lsearch -exact $points $point] < 0} {
                    lappend points $point
                }
            }
            incr row
        }
        # Only centres that cover a point of the band no other centre covers
        set kept {}
        set open $samples
        foreach point $points {
            set left [uncovered $open [list $point] $band_pitch]
            if {[llength $left] < [llength $open]} {
                lappend kept $point
                set open $left
            }
        }
        # What the moved centres leave open gets a centre of its own
        while {[llength $open]} {
            set point [lindex $open 0]
            lappend kept $point
            set open [uncovered $open [list $point] $band_pitch]
        }
        if {$best eq "" || [llength $kept] < [llength $best]} {
            set best $kept
        }
    }
}
set band_index 0
foreach point [lsort -real -index 0 [lsort -real -index 1 $best]] {
    dict set centres band$band_index [list {*}$point band]
    incr band_index
}

# Units that took the release 1.2 change, and the sequencer: one cluster at
# the median place of each unit's registers, moved into the logic band where
# it falls in a channel. The channels hold two clusters each already, and a
# third there crowded the router.
set units {
    seq    u_core.u_sequencer.*
    regs   u_regs.*
    load   u_core.u_load.*
    unload u_core.u_unload.*
    link   u_link.*
}
foreach {name pattern} $units {
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            set box [$inst getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        }
    }
    if {[llength $xs] == 0} {
        error "spares: no cell of unit $name ($pattern)"
    }
    set middle [expr {[llength $xs] / 2}]
    set point [into_band [lindex [lsort -real $xs] $middle] [lindex [lsort -real $ys] $middle] $geometry]
    dict set centres $name [list {*}$point unit]
}

# FREE SITES
# Each row's free spans in database units, less every cell that is already
# fixed (taps, macros, port buffers). Cells that global placement put down
# are not yet legal and do not count.
proc take_span {spans start end} {
    set result {}
    foreach span $spans {
        lassign $span left right
        if {$end <= $left || $start >= $right} {
            lappend result $span
            continue
        }
        if {$start > $left} {
            lappend result [list $left $start]
        }
        if {$end < $right} {
            lappend result [list $end $right]
        }
    }
    return $result
}
set free {}
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict set free [$row getName] [list [list [$box xMin] [$box xMax]]]
    dict set rows [$row getName] [list $row [$box yMin] [$box yMax]]
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        continue
    }
    set box [$inst getBBox]
    dict for {name entry} $rows {
        lassign $entry row bottom top
        if {[$box yMin] < $top && [$box yMax] > $bottom} {
            dict set free $name [take_span [dict get $free $name] [$box xMin] [$box xMax]]
        }
    }
}

# The site nearest the centre over the rows within 3 um of it. Cells of one
# cluster fill outwards from its centre, over two or more rows where a row
# is short.
proc nearest_site {free rows centre_x centre_y width} {
    set best ""
    set best_cost 0
    dict for {name entry} $rows {
        lassign $entry row bottom top
        set row_y [expr {($bottom + $top) / 2}]
        if {abs($row_y - $centre_y) > 3000} {
            continue
        }
        set site_width [[$row getSite] getWidth]
        set origin [[$row getBBox] xMin]
        foreach span [dict get $free $name] {
            lassign $span left right
            if {$right - $left < $width} {
                continue
            }
            set x [expr {$centre_x - $width / 2}]
            set x [expr {$origin + round(double($x - $origin) / $site_width) * $site_width}]
            while {$x < $left} {
                incr x $site_width
            }
            while {$x + $width > $right} {
                incr x -$site_width
            }
            if {$x < $left} {
                continue
            }
            set cost [expr {abs($x + $width / 2 - $centre_x) + abs($row_y - $centre_y)}]
            if {$best eq "" || $cost < $best_cost} {
                set best [list $name $x]
                set best_cost $cost
            }
        }
    }
    return $best
}

# CREATE, TIE AND FIX
# Gates are dont_touch, and so are the tie nets. The flop is not: a
# dont_touch flop stops the clock tree builder, and with its clock pin on a
# tie net the tree never reaches it anyway.
set created 0
set area 0
dict for {cluster entry} $centres {
    lassign $entry centre_x centre_y region
    set centre_x [expr {round($centre_x * $dbu)}]
    set centre_y [expr {round($centre_y * $dbu)}]
    set nets {}
    set members {}
    foreach {level tie} $tie_cells {
        lassign $tie kind master_name pin
        lappend members $kind $master_name {} $pin $level
    }
    foreach {kind master_name level} $spare_kinds {
        if {$region eq "band" && $kind in $band_drop} {
            continue
        }
        lappend members $kind $master_name $level {} {}
    }
    foreach {kind master_name level output tie_level} $members {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no master $master_name"
        }
        set width [$master getWidth]
        set site [nearest_site $free $rows $centre_x $centre_y $width]
        if {$site eq ""} {
            error "spares: no free site for $kind of cluster $cluster near [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}]"
        }
        lassign $site row_name x
        lassign [dict get $rows $row_name] row bottom
        dict set free $row_name [take_span [dict get $free $row_name] $x [expr {$x + $width}]]
        set inst [odb::dbInst_create $block $master spare_${cluster}_$kind]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $bottom
        $inst setPlacementStatus LOCKED
        if {$output ne ""} {
            set net [odb::dbNet_create $block spare_${cluster}_$tie_level]
            [$inst findITerm $output] connect $net
            dict set nets $tie_level $net
            $inst setDoNotTouch 1
        } else {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] || ([$iterm getSigType] eq "CLOCK" && ![$iterm isOutputSignal])} {
                    $iterm connect [dict get $nets $level]
                }
            }
            if {![string match dff* $kind]} {
                $inst setDoNotTouch 1
            }
        }
        incr created
        set area [expr {$area + $width * [$master getHeight]}]
    }
    dict for {level net} $nets {
        $net setDoNotTouch 1
    }
    puts [format "spares: %-12s %-7s at %7.2f %7.2f" $cluster $region [expr {$centre_x / double($dbu)}] \
        [expr {$centre_y / double($dbu)}]]
}
global_connect
puts [format "spares: %d clusters, %d cells, %.1f um2, band pitch %.1f um" [dict size $centres] $created \
    [expr {$area / double($dbu * $dbu)}] $band_pitch]

# SCAN ORDER BY CLOCK LEAF
# The chains were stitched by location on the first global placement, before
# the tree had its leaves, so many steps join flops of two leaves and hold
# repair pads each of them for the skew between the two. With the tree built,
# each chain keeps its flops, its ends and the flops on both sides of its
# lockup latch, and the flops between are ordered leaf by leaf, the leaves of
# one parent buffer together. A step then crosses leaves only where it must.
# It runs inside the clock tree step, after flow/clock_nets.tcl.
set block [ord::get_db_block]

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_repeater {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# The scan source of an SI pin: the flop, latch or scan_in buffer behind the
# buffers and inverters that repair may have put on the wire.
proc scan_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        set inst [net_driver $net]
        if {$inst eq ""} {
            return ""
        }
        if {[is_repeater $inst] && ![string match scan_in_buffer_* [$inst getName]]} {
            dict set ::scan_repeaters [$inst getName] 1
            set net [[$inst findITerm A] getNet]
            continue
        }
        return $inst
    }
    return ""
}

proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Greedy nearest-neighbour order of items {key point payload} from a point
proc nearest_order {items point} {
    set ordered {}
    while {[llength $items]} {
        set best 0
        set best_gap ""
        set index 0
        foreach item $items {
            set gap [distance [lindex $item 1] $point]
            if {$best_gap eq "" || $gap < $best_gap} {
                set best $index
                set best_gap $gap
            }
            incr index
        }
        set item [lindex $items $best]
        lappend ordered $item
        set point [lindex $item 1]
        set items [lreplace $items $best $best]
    }
    return $ordered
}

proc mean_point {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [centre_of $inst] ix iy
        incr x $ix
        incr y $iy
    }
    list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

proc leaf_parent {leaf} {
    set driver [net_driver $leaf]
    if {$driver eq ""} {
        return ""
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        return ""
    }
    return [[$input getNet] getName]
}

# Flops between two fixed ends, ordered by parent buffer, then by leaf, then
# by place, each group entered at its member nearest the last flop.
proc leaf_order {flops start finish} {
    set by_parent {}
    foreach flop $flops {
        set leaf [[$flop findITerm CLK] getNet]
        dict lappend by_parent [leaf_parent $leaf] [list [$leaf getName] $flop]
    }
    set finish_leaf [[[$finish findITerm CLK] getNet] getName]
    set finish_parent [leaf_parent [[$finish findITerm CLK] getNet]]
    set parents {}
    dict for {parent members} $by_parent {
        if {$parent ne $finish_parent} {
            lappend parents [list $parent [mean_point [lmap member $members {lindex $member 1}]] $members]
        }
    }
    if {[dict exists $by_parent $finish_parent]} {
        set last_parent [list [list $finish_parent {} [dict get $by_parent $finish_parent]]]
    } else {
        set last_parent {}
    }
    set point [centre_of $start]
    set order {}
    foreach parent [concat [nearest_order $parents $point] $last_parent] {
        set by_leaf {}
        foreach member [lindex $parent 2] {
            dict lappend by_leaf [lindex $member 0] [lindex $member 1]
        }
        set leaves {}
        set final_leaf {}
        dict for {leaf insts} $by_leaf {
            set item [list $leaf [mean_point $insts] $insts]
            if {$leaf eq $finish_leaf} {
                set final_leaf [list $item]
            } else {
                lappend leaves $item
            }
        }
        foreach leaf [concat [nearest_order $leaves $point] $final_leaf] {
            foreach item [nearest_order [lmap inst [lindex $leaf 2] {list $inst [centre_of $inst] $inst}] $point] {
                lappend order [lindex $item 2]
                set point [lindex $item 1]
            }
        }
    }
    return $order
}

proc leaf_crossings {order} {
    set count 0
    for {set index 1} {$index < [llength $order]} {incr index} {
        if {[[[lindex $order $index] findITerm CLK] getNet] ne [[[lindex $order $index-1] findITerm CLK] getNet]} {
            incr count
        }
    }
    return $count
}

# CHAINS AS STITCHED
set ::scan_repeaters {}
set successor {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        set pin SI
    } elseif {[string match DLL* $master] && [string match scan_lockup_* [$inst getName]]} {
        set pin D
    } else {
        continue
    }
    set source [scan_source [$inst findITerm $pin]]
    if {$source eq ""} {
        error "scan order: no scan source for [$inst getName]/$pin"
    }
    if {[dict exists $successor [$source getName]]} {
        error "scan order: [$source getName] feeds two scan inputs"
    }
    dict set successor [$source getName] $inst
}

set crossings_before 0
set crossings_after 0
set moved 0
for {set chain 0} {$chain < 16} {incr chain} {
    set inst [$block findInst scan_in_buffer_$chain]
    set segments {}
    set segment {}
    while {[dict exists $successor [$inst getName]]} {
        set inst [dict get $successor [$inst getName]]
        if {[string match scan_lockup_* [$inst getName]]} {
            lappend segments $segment
            set segment {}
        } else {
            lappend segment $inst
        }
    }
    lappend segments $segment
    foreach segment $segments {
        incr crossings_before [leaf_crossings $segment]
    }

    set length 0
    foreach segment $segments {
        incr length [llength $segment]
        if {[llength $segment] < 4} {
            incr crossings_after [leaf_crossings $segment]
            continue
        }
        set first [lindex $segment 0]
        set last [lindex $segment end]
        set order [concat [list $first] [leaf_order [lrange $segment 1 end-1] $first $last] [list $last]]
        if {[llength $order] != [llength $segment] || [llength [lsort -unique $order]] != [llength $segment]} {
            error "scan order: chain $chain lost flops in reordering"
        }
        incr crossings_after [leaf_crossings $order]

        # RESTITCH
        for {set index 1} {$index < [llength $order]} {incr index} {
            set flop [lindex $order $index]
            set previous [lindex $order $index-1]
            set source_net [[$previous findITerm QN] getNet]
            set si [$flop findITerm SI]
            if {[$si getNet] ne $source_net} {
                $si disconnect
                $si connect $source_net
                incr moved
            }
        }
    }
    puts "scan order: chain $chain, $length flops in [llength $segments] segments"
}

# DANGLING REPEATERS
# Buffers that only carried a moved scan wire now drive nothing.
set removed 0
for {set pass 0} {$pass < 64} {incr pass} {
    set dangling {}
    foreach name [dict keys $::scan_repeaters] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        set net [[output_iterm $inst] getNet]
        if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
            lappend dangling $inst
        }
    }
    if {![llength $dangling]} {
        break
    }
    foreach inst $dangling {
        set net [[output_iterm $inst] getNet]
        odb::dbInst_destroy $inst
        if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
            odb::dbNet_destroy $net
        }
        incr removed
    }
}
puts "scan order: $moved scan inputs moved, $removed repeaters left without loads removed"
puts "scan order: steps between two clock leaves $crossings_before before, $crossings_after after"

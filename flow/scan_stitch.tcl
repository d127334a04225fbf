# SCAN STITCH
# Runs on the first global placement. Every SDFH whose SI is still open joins
# one of 16 chains, scan_in[k] to scan_out[k], stitched by location. Each
# SDFH has only QN, so every flop inverts the shifted bit.
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16
if {[info exists ::env(SCAN_CHAINS)]} {
    set chain_file $::env(SCAN_CHAINS)
} else {
    set chain_file [file join $::env(RESULTS_DIR) scan_chains.txt]
}
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set gate_master [$db findMaster AND2x2_ASAP7_75t_L]

# No chain may end on a synchronizer's first flop, or the crossing check sees
# scan_out fed from a flop that can go metastable.
set ::sync_first_stages {*first_stage* *sample_stage*}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Follows a clock pin back through gates and buffers to its port
proc clock_root {iterm} {
    for {set depth 0} {$depth < 20} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set ports [$net getBTerms]
        if {[llength $ports] > 0} {
            return [[lindex $ports 0] getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

# Orders flops in an even number of lanes along the longer side of their box,
# starting at the corner nearest the point given, so that the chain ends on
# the side where it began.
proc serpentine {flops start} {
    if {[llength $flops] < 2} {
        return $flops
    }
    set xs {}
    set ys {}
    foreach flop $flops {
        lappend xs [lindex $flop 1]
        lappend ys [lindex $flop 2]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set width [expr {max(1, [lindex $xs end] - [lindex $xs 0])}]
    set height [expr {max(1, [lindex $ys end] - [lindex $ys 0])}]
    if {$width >= $height} {
        set along 1
        set across 2
        set long $width
        set short $height
        set across_low [lindex $ys 0]
    } else {
        set along 2
        set across 1
        set long $height
        set short $width
        set across_low [lindex $xs 0]
    }
    set lanes [expr {max(2, 2 * round(sqrt(double([llength $flops]) * $short / $long) / 2.0))}]
    set lane_width [expr {double($short) / $lanes + 1e-9}]
    set start_along [lindex $start [expr {$along - 1}]]
    set start_across [lindex $start [expr {$across - 1}]]

    set binned {}
    foreach flop $flops {
        set lane [expr {min($lanes - 1, int(([lindex $flop $across] - $across_low) / $lane_width))}]
        dict lappend binned $lane $flop
    }
    set lane_order {}
    for {set lane 0} {$lane < $lanes} {incr lane} {
        lappend lane_order $lane
    }
    if {abs($start_across - $across_low) > abs($start_across - $across_low - $short)} {
        set lane_order [lreverse $lane_order]
    }
    set low_end [lindex [expr {$along == 1 ? $xs : $ys}] 0]
    set forward [expr {abs($start_along - $low_end) <= abs($start_along - $low_end - $long)}]

    set ordered {}
    foreach lane $lane_order {
        if {[dict exists $binned $lane]} {
            set sorted [lsort -integer -index $along [dict get $binned $lane]]
            if {!$forward} {
                set sorted [lreverse $sorted]
            }
            lappend ordered {*}$sorted
        }
        set forward [expr {!$forward}]
    }
    return $ordered
}

# Splits flops into groups of the given sizes by cutting the longer side of
# their box, one half of the groups on each side of the cut.
proc bisect {flops sizes} {
    if {[llength $sizes] == 1} {
        return [list $flops]
    }
    set xs [lsort -integer [lmap flop $flops {lindex $flop 1}]]
    set ys [lsort -integer [lmap flop $flops {lindex $flop 2}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set half [expr {[llength $sizes] / 2}]
    set low_sizes [lrange $sizes 0 $half-1]
    set cut [tcl::mathop::+ {*}$low_sizes]
    set sorted [lsort -integer -index $axis $flops]
    return [concat [bisect [lrange $sorted 0 $cut-1] $low_sizes] \
                   [bisect [lrange $sorted $cut end] [lrange $sizes $half end]]]
}

proc mean_y {flops} {
    set sum 0.0
    foreach flop $flops {
        set sum [expr {$sum + [lindex $flop 2]}]
    }
    return [expr {$sum / [llength $flops]}]
}

# Moves the last flop that is no synchronizer's first or sampling stage to
# the end of the order.
proc end_off_synchronizers {order chain} {
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        set name [[lindex $order $index 0] getName]
        if {![llength [lmap pattern $::sync_first_stages {expr {[string match $pattern $name] ? 1 : [continue]}}]]} {
            return [concat [lreplace $order $index $index] [list [lindex $order $index]]]
        }
    }
    error "chain $chain holds synchronizer flops only"
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
        $iterm connect $net
    }
    return $net
}

proc place_near {inst point} {
    $inst setLocation [lindex $point 0] [lindex $point 1]
    $inst setPlacementStatus PLACED
}

# SCAN FLOPS BY CLOCK
# A flop is {instance x y}.
set domain_flops [dict create core_clk {} cfg_clk {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
        continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $domain_flops $root]} {
        error "scan flop [$inst getName] is clocked from '$root', not from core_clk or cfg_clk"
    }
    dict lappend domain_flops $root [list $inst {*}[centre $inst]]
}
set core_flops [dict get $domain_flops core_clk]
set cfg_flops [dict get $domain_flops cfg_clk]
set total [expr {[llength $core_flops] + [llength $cfg_flops]}]

# CHAIN LENGTHS
# Lengths differ by one flop at most. The cfg_clk flops fill one chain from
# its start, and core_clk flops nearest to them complete it behind a lockup latch.
set sizes {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend sizes [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
}
set mixed_size [lindex $sizes 0]
if {[llength $cfg_flops] > $mixed_size} {
    error "[llength $cfg_flops] cfg_clk flops do not fit in one chain of $mixed_size"
}
set cfg_centre [list [expr {round([tcl::mathop::+ {*}[lmap flop $cfg_flops {lindex $flop 1}]] / double([llength $cfg_flops]))}] \
                     [expr {round([mean_y $cfg_flops])}]]
set by_distance [lsort -real -index 3 [lmap flop $core_flops {
    list {*}$flop [expr {hypot([lindex $flop 1] - [lindex $cfg_centre 0], [lindex $flop 2] - [lindex $cfg_centre 1])}]
}]]
set fill_count [expr {$mixed_size - [llength $cfg_flops]}]
set fill_flops [lmap flop [lrange $by_distance 0 $fill_count-1] {lrange $flop 0 2}]
set core_rest [lmap flop [lrange $by_distance $fill_count end] {lrange $flop 0 2}]

# GROUPS
# Chains are numbered from south to north by the mean height of their flops,
# the order of the scan pins on the west edge, except that the chain with the
# cfg_clk flops is always chain 11: the constraints time scan_in[11] on
# cfg_clk and every other scan port on core_clk.
set cfg_chain 11
set core_groups [lsort -real -index 0 [lmap group [bisect $core_rest [lrange $sizes 1 end]] {
    list [mean_y $group] core $group {}
}]]
set groups [linsert $core_groups $cfg_chain [list 0 mixed $cfg_flops $fill_flops]]

# STITCH
set dbu [$block getDbUnitsPerMicron]
set out [open $chain_file w]
puts $out "# chain, length in flops, inverted (1 when scan_out is the complement of the bit shifted in)"
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [lindex $groups $chain] - kind first_part second_part
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set in_box [$scan_in getBBox]
    set pin_point [list [$in_box xMin] [$in_box yMin]]

    # The cfg_clk part ends at the lockup latch, so it may not end on a
    # synchronizer's first stage either.
    set order [end_off_synchronizers [serpentine $first_part $pin_point] $chain]
    set lockup_after -1
    if {$kind eq "mixed"} {
        set lockup_after [expr {[llength $order] - 1}]
        lappend order {*}[serpentine $second_part [lrange [lindex $order end] 1 2]]
        set order [end_off_synchronizers $order $chain]
    }

    # scan_in buffer beside the pin
    set in_net [$scan_in getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $in_net
    }
    set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
    [$in_buffer findITerm A] connect $in_net
    place_near $in_buffer [list [expr {[$in_box xMax] + 2 * $dbu}] [$in_box yMin]]
    set previous [output_net $in_buffer Y]

    set index 0
    foreach flop $order {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst QN]
        if {$index == $lockup_after} {
            # The latch is open while cfg_clk is low, so it holds the last
            # cfg_clk bit through the high phase after the launching edge and
            # the first core_clk flop can take it up to half a period late.
            set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
            [$lockup findITerm D] connect $previous
            [$lockup findITerm CLK] connect [[$inst findITerm CLK] getNet]
            place_near $lockup [lrange $flop 1 2]
            set previous [output_net $lockup Q]
            puts "scan chain $chain: lockup latch after [$inst getName], [llength $first_part] cfg_clk flops"
        }
        incr index
    }

    # The RTL ties scan_out low. The tie makes way for an AND of the chain end
    # with scan_en, so scan_out stays low in functional mode, where case
    # analysis then leaves it without a path. Else the port's cfg_clk budget
    # would bound the core_clk chain end as a crossing.
    set out_net [$scan_out getNet]
    foreach iterm [$out_net getITerms] {
        set tie [$iterm getInst]
        $iterm disconnect
        if {[llength [lmap other [$tie getITerms] {expr {[$other getNet] eq "NULL" || [$other isSpecial] ? [continue] : 1}}]] == 0} {
            odb::dbInst_destroy $tie
        }
    }
    set out_gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
    [$out_gate findITerm A] connect $previous
    [$out_gate findITerm B] connect [[[lindex $order end 0] findITerm SE] getNet]
    [$out_gate findITerm Y] connect $out_net
    place_near $out_gate [lrange [lindex $order end] 1 2]

    set length [llength $order]
    puts $out "chain $chain length $length inverted [expr {$length % 2}] lockup [expr {$lockup_after >= 0}]"
    puts "scan chain $chain: $length flops, last [[lindex $order end 0] getName]"
}
close $out
puts "scan stitch: $total flops in $chain_count chains, [llength $cfg_flops] on cfg_clk, chain file $chain_file"

set report_file $::env(CHECK_REPORT)
set chains_file $::env(CHECK_CHAINS)
set layout $::env(CHECK_ODB)
set parasitics [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set sdc_file $::env(CHECK_SDC)
set hold_master {^HB}
set register_master {^(SDF|DFF|DHL|DLL|ASYNC_DFF)}
set sram_groups {wd_in {write data} addr_in address we_in enables ce_in enables w_mask_in {write mask}}
set group_names {{write data} address enables {write mask}}

source [file join [file dirname [info script]] report_lines.tcl]
open_report $report_file

proc value_of {values key} {
    expr {[dict exists $values $key] ? [dict get $values $key] : 0}
}

proc add_to {name key amount} {
    upvar $name values
    dict set values $key [expr {[value_of $values $key] + $amount}]
}

proc um2 {area} {
    global dbu
    expr {$area / double($dbu) / $dbu}
}

# LAYOUT
# The libraries, parasitics and constraints are needed only for the power
# and the SRAM clock tables.
if {![file exists $layout]} {
    give_up "no layout $layout"
}
set timed [expr {$parasitics ne ""}]
if {$timed} {
    if {![file exists $parasitics]} {
        give_up "no parasitics $parasitics"
    }
    if {![file exists $sdc_file]} {
        give_up "no constraints $sdc_file"
    }
    source flow/read_corners.tcl
    read_corners {slow fast}
}
read_db $layout
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/memory_row.tcl

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Sink pins behind a cell through hold cells and buffers, and the hold
# cells passed on the way
proc chain_ends {inst {through_master {^(HB|BUF)}}} {
    global hold_master
    set sinks {}
    set passed {}
    set queue [list [output_net $inst]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            if {[regexp $through_master $master]} {
                if {[regexp $hold_master $master]} {
                    lappend passed $load
                }
                lappend queue [output_net $load]
                continue
            }
            lappend sinks [list pin $load [[$iterm getMTerm] getName]]
        }
        foreach bterm [$net getBTerms] {
            lappend sinks [list port [$bterm getName] [$bterm getIoType]]
        }
    }
    list $sinks $passed
}

# Class of a sink: {class macro group}, or an empty list when it has none
proc sink_class {sink} {
    global register_master sram_groups
    lassign $sink kind object pin
    if {$kind eq "port"} {
        return [expr {$pin eq "OUTPUT" ? {port} : {}}]
    }
    set master [$object getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        regsub {\[\d+\]$} $pin {} base
        if {![dict exists $sram_groups $base]} {
            return {}
        }
        return [list sram [$object getName] [dict get $sram_groups $base]]
    }
    if {[regexp $register_master $name]} {
        switch -- $pin {
            SI {return scan}
            D {return data}
        }
        return other
    }
    if {[regexp {^ICG} $name] && $pin in {ENA SE}} {
        return gate
    }
    return other
}

set class_titles {
    sram  {SRAM inputs}
    scan  {scan inputs (SI)}
    data  {functional D}
    gate  {clock-gate enables}
    port  {output ports}
    other {other pins}
}

proc sink_text {sink} {
    lassign $sink kind object pin
    if {$kind eq "port"} {
        return "port $object"
    }
    return "[$object getName]/$pin"
}

proc pin_kind {sink} {
    lassign $sink kind object pin
    set master [[$object getMaster] getName]
    regsub {_ASAP7_75t_\w+$} $master {} master
    regsub {x[\dp]+\w*$} $master {} master
    return "$master/$pin"
}

# HOLD CELLS
set hold_cells {}
foreach inst [$block getInsts] {
    if {[regexp $hold_master [[$inst getMaster] getName]]} {
        lappend hold_cells $inst
    }
}
if {![llength $hold_cells]} {
    give_up "no hold cell (master ^HB) in $layout"
}

set problems {}
set cell_class {}
set class_count {}
set class_area {}
set macro_count {}
set macro_area {}
set other_kinds {}
set reached {}
set master_count {}
set master_area {}
set prefix_count {}
set through_inverter 0
set total_area 0.0
foreach inst $hold_cells {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight]}]
    set total_area [expr {$total_area + $area}]
    dict incr master_count [$master getName]
    add_to master_area [$master getName] $area

    lassign [chain_ends $inst] sinks passed
    foreach cell $passed {
        dict set reached [$cell getName] 1
    }
    set classes {}
    set places {}
    set missing {}
    foreach sink $sinks {
        set class [sink_class $sink]
        if {![llength $class]} {
            lappend missing [sink_text $sink]
            continue
        }
        dict set classes [lindex $class 0] 1
        if {[lindex $class 0] eq "sram"} {
            dict set places [lrange $class 1 2] 1
        }
        if {[lindex $class 0] eq "other"} {
            dict incr other_kinds [pin_kind $sink]
        }
    }
    if {![llength $sinks]} {
        lappend problems "[$inst getName] ([$master getName]) drives no pin through hold cells and buffers"
        continue
    }
    if {[llength $missing]} {
        lappend problems "[$inst getName] ([$master getName]) feeds [join $missing {, }], which has no class"
        continue
    }

    # A chain that fans out to sinks of several classes is counted once,
    # under the names of all of them.
    set key [join [lsort [dict keys $classes]] +]
    dict set cell_class [$inst getName] $key
    dict incr class_count $key
    add_to class_area $key $area
    set prefix other
    regexp {^[a-z_]+} [$inst getName] prefix
    dict incr prefix_count "$key $prefix"

    # Hold chains cut by an inverter on the way to an SRAM input
    if {$key eq "other"} {
        set beyond [lmap sink [lindex [chain_ends $inst {^(HB|BUF|INV)}] 0] {lindex [sink_class $sink] 0}]
        if {[lsort -unique $beyond] eq "sram"} {
            incr through_inverter
        }
    }
    if {$key eq "sram"} {
        if {[dict size $places] == 1} {
            lassign [lindex [dict keys $places] 0] macro group
        } else {
            set macro [lsort -unique [lmap place [dict keys $places] {lindex $place 0}]]
            set group [lsort -unique [lmap place [dict keys $places] {lindex $place 1}]]
            if {[llength $macro] > 1} {
                set macro several
            }
            if {[llength $group] > 1} {
                set group several
            }
        }
        dict incr macro_count "$macro $group"
        add_to macro_area $macro $area
    }
}

# SRAM pins of the macro's own view
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND CLOCK}} {
                regsub {\[\d+\]$} [$mterm getName] {} base
                dict incr sram_pins "[[$inst getMaster] getName] $base"
            }
        }
        break
    }
}

say "Hold cells (master ^HB) of $layout and the sinks they stand in front of"
say "A chain is followed forward through hold cells and buffers to its sink pins."
say ""

# REPORT: BY CLASS
say [format "%-34s %7s %10s %7s" "sink class" cells "area um2" share]
set ordered {}
foreach class [dict keys $class_titles] {
    if {[dict exists $class_count $class]} {
        lappend ordered $class
    }
}
foreach key [lsort [dict keys $class_count]] {
    if {$key ni $ordered} {
        lappend ordered $key
    }
}
foreach class [dict keys $class_titles] {
    set count [value_of $class_count $class]
    set area [value_of $class_area $class]
    say [format "%-34s %7d %10.2f %6.1f%%" [dict get $class_titles $class] $count [um2 $area] \
        [expr {100.0 * $count / [llength $hold_cells]}]]
}
foreach key $ordered {
    if {[dict exists $class_titles $key]} {
        continue
    }
    set title [join [lmap part [split $key +] {dict get $class_titles $part}] " and "]
    say [format "%-34s %7d %10.2f %6.1f%%" $title [dict get $class_count $key] [um2 [dict get $class_area $key]] \
        [expr {100.0 * [dict get $class_count $key] / [llength $hold_cells]}]]
}
if {[llength $problems]} {
    say [format "%-34s %7d" "no class" [llength $problems]]
}
say [format "%-34s %7d %10.2f" "all hold cells" [llength $hold_cells] [um2 $total_area]]
say ""

# REPORT: BY NAME
# Hold repair names its cells hold*, setup repair its buffers rebuffer*.
set prefixes [lsort -unique [lmap key [dict keys $prefix_count] {lindex $key 1}]]
say [format "%-34s %s" "cells by instance name" [join [lmap prefix $prefixes {format %9s $prefix*}] ""]]
foreach key $ordered {
    set title [join [lmap part [split $key +] {dict get $class_titles $part}] " and "]
    say [format "%-34s %s" $title [join [lmap prefix $prefixes {format %9d [value_of $prefix_count "$key $prefix"]}] ""]]
}
say ""

# REPORT: BY MASTER
say [format "%-34s %7s %10s" master cells "area um2"]
foreach name [lsort [dict keys $master_count]] {
    say [format "%-34s %7d %10.2f" $name [dict get $master_count $name] [um2 [dict get $master_area $name]]]
}
say ""

# REPORT: SRAM INPUTS
# Macros from west to east, as the memory row places them
say "Hold cells in front of SRAM inputs, by macro and pin group"
set pin_list {}
dict for {key count} $sram_pins {
    lappend pin_list "[lindex $key 1] ($count)"
}
say "input pins of [lindex [dict keys $sram_pins] 0 0]: [join $pin_list {, }]"
if {![llength [lmap key [dict keys $sram_pins] {expr {[lindex $key 1] eq "w_mask_in" ? 1 : [continue]}}]]} {
    say "the macro has no write mask pins (w_mask_in), so that column stays empty"
}
say [format "%-11s %-32s %10s %8s %8s %10s %7s %10s" slot macro "write data" address enables "write mask" cells "area um2"]
set macros {}
foreach {slot pattern} $memory_row {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
            lappend macros [list $slot [$inst getName]]
        }
    }
}
if {[dict exists $macro_area several]} {
    lappend macros {- several}
}
set column_totals {}
foreach entry $macros {
    lassign $entry slot macro
    set counts [lmap group $group_names {value_of $macro_count "$macro $group"}]
    set several [value_of $macro_count "$macro several"]
    set cells [expr [join $counts +] + $several]
    foreach group $group_names count $counts {
        dict incr column_totals $group $count
    }
    say [format "%-11s %-32s %10d %8d %8d %10d %7d %10.2f" $slot $macro {*}$counts $cells \
        [um2 [value_of $macro_area $macro]]]
}
set sram_cells [value_of $class_count sram]
say [format "%-11s %-32s %10d %8d %8d %10d %7d %10.2f" all "" {*}[lmap group $group_names {value_of $column_totals $group}] \
    $sram_cells [um2 [value_of $class_area sram]]]
say ""

# REPORT: OTHER PINS
set kinds [lsort -stride 2 -index 1 -integer -decreasing $other_kinds]
say "Other pins fed by hold chains, most frequent first ([expr {[llength $kinds] / 2}] kinds of pin)"
say "$through_inverter of the [value_of $class_count other] hold cells of this class reach only SRAM inputs through inverters."
say [format "%-24s %10s" "cell/pin" "hold cells"]
foreach {kind count} [lrange $kinds 0 19] {
    say [format "%-24s %10d" $kind $count]
}
say ""

# CHAINS
# A chain starts at a hold cell that no other hold chain reaches.
set lengths {}
set chains [open $chains_file w]
puts $chains [format "%-28s %6s %-30s %s" "first hold cell" cells class "sink pins"]
set chain_count 0
foreach inst $hold_cells {
    if {[dict exists $reached [$inst getName]] || ![dict exists $cell_class [$inst getName]]} {
        continue
    }
    incr chain_count
    lassign [chain_ends $inst] sinks passed
    set cells [expr {[llength $passed] + 1}]
    dict incr lengths [expr {min($cells, 6)}]
    set shown [lmap sink [lrange $sinks 0 3] {sink_text $sink}]
    if {[llength $sinks] > 4} {
        lappend shown "... [expr {[llength $sinks] - 4}] more"
    }
    puts $chains [format "%-28s %6d %-30s %s" [$inst getName] $cells [dict get $cell_class [$inst getName]] [join $shown {, }]]
}
close $chains
say "Chains: $chain_count, listed in $chains_file"
say [format "%-24s %7s" "hold cells in chain" chains]
foreach length [lsort -integer [dict keys $lengths]] {
    say [format "%-24s %7d" [expr {$length == 6 ? "6 or more" : $length}] [dict get $lengths $length]]
}
say ""

if {!$timed} {
    say "Power and SRAM clock tables: not run, no parasitics given (CHECK_SPEF)"
    say ""
} else {
    foreach corner {slow fast} {
        read_spef -corner $corner $parasitics
    }
    set clock_tree_built 1
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]

    # POWER
    # No activity file is read, so the tool's default activity holds.
    say "Power of the hold cells, extracted wires of $parasitics"
    say "activity: the tool's default, 0.1 transitions per clock period and duty 0.5 at the inputs, propagated"
    say [format "%-8s %12s %12s %12s %12s %12s %7s" corner internal switching leakage total "design total" share]
    set hold_names [lmap inst $hold_cells {$inst getName}]
    foreach corner {slow fast} {
        with_output_to_variable text {report_power -instances [get_cells $hold_names] -corner $corner -digits 4}
        set sums {0.0 0.0 0.0 0.0}
        set found 0
        foreach {- internal switching leakage total} [regexp -all -line -inline \
                {^\s*(\S+e[-+]\d+)\s+(\S+e[-+]\d+)\s+(\S+e[-+]\d+)\s+(\S+e[-+]\d+)\s+\S+$} $text] {
            set sums [lmap sum $sums value [list $internal $switching $leakage $total] {expr {$sum + $value}}]
            incr found
        }
        with_output_to_variable text {report_power -corner $corner -digits 4}
        if {$found != [llength $hold_cells] || ![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> design]} {
            say "$corner: report_power gave $found of [llength $hold_cells] hold cells or no design total"
            lappend problems "power at $corner not read"
            continue
        }
        say [format "%-8s %12.4e %12.4e %12.4e %12.4e %12.4e %6.2f%%" $corner {*}$sums $design \
            [expr {100.0 * [lindex $sums 3] / $design}]]
    }
    say "(watts)"
    say ""

    # SRAM CLOCKS
    # For each macro, the worst hold path into every input pin is taken
    # without the delay of its hold cells. The SRAM clock must come earlier by
    # the largest miss of these against the flow's hold margin.
    set hold_margin ""
    set config [open flow/config.mk]
    regexp -line {^\s*(?:export\s+)?HOLD_SLACK_MARGIN\s*\??=\s*(\S+)} [read $config] -> hold_margin
    close $config
    if {$hold_margin eq ""} {
        give_up "no HOLD_SLACK_MARGIN in flow/config.mk"
    }

    proc clock_arrival {pin corner} {
        with_output_to_variable text {report_arrival -scene $corner -digits 1 $pin}
        if {![regexp {\(core_clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
            return {}
        }
        list $early $late
    }

    proc net_driver {net} {
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                return [$pin getInst]
            }
        }
        return NULL
    }

    # Nets from the clock port down to a clock pin, through buffers,
    # inverters and clock gates
    proc clock_nets {iterm} {
        set nets {}
        set net [$iterm getNet]
        while {$net ne "NULL"} {
            set nets [linsert $nets 0 $net]
            set driver [net_driver $net]
            if {$driver eq "NULL"} {
                break
            }
            set net NULL
            foreach pin [$driver getITerms] {
                if {[$pin isInputSignal] && [[$pin getMTerm] getName] in {A CLK}} {
                    set net [$pin getNet]
                }
            }
        }
        return $nets
    }

    proc stats {values} {
        if {![llength $values]} {
            return {0 0 0}
        }
        list [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
            [tcl::mathfunc::max {*}$values]
    }

    set sram_macros [lmap entry $macros {expr {[lindex $entry 1] eq "several" ? [continue] : $entry}}]
    set input_pins {}
    foreach entry $sram_macros {
        foreach pin [get_pins -of_objects [get_cells [lindex $entry 1]] -filter "direction == input"] {
            if {[get_property $pin lib_pin_name] ne "clk"} {
                lappend input_pins $pin
            }
        }
    }

    set launch {}
    foreach corner {fast slow} {
        set ends [find_timing_paths -path_delay min -to $input_pins -scenes $corner \
            -group_path_count 100000 -endpoint_path_count 1]
        if {[llength $ends] != [llength $input_pins]} {
            give_up "[llength $ends] hold paths at $corner for [llength $input_pins] SRAM input pins"
        }
        foreach end $ends {
            set pin [get_full_name [$end pin]]
            set macro [string range $pin 0 [expr {[string last / $pin] - 1}]]
            set points [$end points]
            set output_pin [[lindex $points 0] pin]
            set register [get_cells -of_objects $output_pin]
            set register_name [get_full_name $register]
            if {![dict exists $launch $corner $register_name]} {
                set clock_pin [lmap register_pin [get_pins -of_objects $register] {
                    expr {[get_property $register_pin lib_pin_name] eq "CLK" ? $register_pin : [continue]}
                }]
                dict set launch $corner $register_name [lindex [clock_arrival $clock_pin $corner] 0]
            }
            set launch_clock [dict get $launch $corner $register_name]
            set output_arrival [expr {[[lindex $points 0] arrival] * 1e12}]

            # Delay of the hold cells on the path
            set padding 0.0
            set previous $output_arrival
            foreach point [lrange $points 1 end] {
                set arrival [expr {[$point arrival] * 1e12}]
                set point_pin [$point pin]
                if {[get_property $point_pin direction] eq "output" &&
                    [regexp $hold_master [get_property [get_cells -of_objects $point_pin] ref_name]]} {
                    set padding [expr {$padding + $arrival - $previous}]
                }
                set previous $arrival
            }
            set data [expr {[$end data_arrival_time] * 1e12}]
            set required [expr {[$end data_required_time] * 1e12}]
            set library_hold [expr {[$end margin] * 1e12}]
            set capture [expr {[$end target_clk_delay] * 1e12}]
            set crpr [expr {abs([$end check_crpr]) * 1e12}]
            set shift [expr {$required + $hold_margin - ($data - $padding)}]
            set row [list $shift $pin $launch_clock [expr {$output_arrival - $launch_clock}] \
                [expr {$data - $padding - $output_arrival}] $padding $capture [expr {$required - $capture - $library_hold + $crpr}] \
                $crpr $library_hold $required [expr {[$end slack] * 1e12}] $register_name]
            dict lappend rows [list $corner $macro] $row
        }
    }

    # Setup at the same pins, which an earlier SRAM clock takes from
    set setup {}
    foreach end [find_timing_paths -path_delay max -to $input_pins -scenes slow -group_path_count 100000 -endpoint_path_count 1] {
        set pin [get_full_name [$end pin]]
        set macro [string range $pin 0 [expr {[string last / $pin] - 1}]]
        set slack [expr {[$end slack] * 1e12}]
        if {![dict exists $setup $macro] || $slack < [dict get $setup $macro]} {
            dict set setup $macro $slack
        }
    }

    say "SRAM clocks and the registers that drive the SRAM inputs, extracted wires, in ps"
    say "Clock arrivals are early for the registers (launch) and early:late for the macro (late captures)."
    say "The macro's hold is its Liberty value at every input. Its 10% derate is on cell delays (clk to rd_out)"
    say "and does not reach the hold check. The margin is HOLD_SLACK_MARGIN ($hold_margin ps)."
    foreach corner {fast slow} {
        say ""
        say "[dict get {fast FF slow SS} $corner]: min/mean/max over the driving registers"
        say [format "%-11s %-13s %-17s  %-17s %5s %6s %7s" slot "SRAM clk" "register clk" clock-to-Q hold "slack" earlier]
        foreach entry $sram_macros {
            lassign $entry slot macro
            set registers {}
            set slacks {}
            set top {}
            foreach row [dict get $rows [list $corner $macro]] {
                dict set registers [lindex $row 12] [lrange $row 2 3]
                lappend slacks [lindex $row 11]
                if {![llength $top] || [lindex $row 0] > [lindex $top 0]} {
                    set top $row
                }
            }
            lassign [stats [lmap pair [dict values $registers] {lindex $pair 0}]] clock_min clock_mean clock_max
            lassign [stats [lmap pair [dict values $registers] {lindex $pair 1}]] q_min q_mean q_max
            dict set worst_row $corner $macro $top
            say [format "%-11s %-13s %5.1f/%5.1f/%5.1f  %5.1f/%5.1f/%5.1f %5.1f %6.1f %7.1f" $slot \
                [join [clock_arrival [get_pins $macro/clk] $corner] :] $clock_min $clock_mean $clock_max \
                $q_min $q_mean $q_max [lindex $top 9] [tcl::mathfunc::min {*}$slacks] [expr {max(0.0, [lindex $top 0])}]]
        }
    }
    say "(slack: worst hold slack at the macro's inputs now; earlier: how much earlier the SRAM clock must"
    say "arrive for every input to meet hold with the margin and no hold cell)"
    say ""

    say "Derivation at the input that sets the figure: required = capture + uncertainty - CRPR + hold + margin,"
    say "data without hold cells = launch + clock-to-Q + wire and logic, earlier = required - data"
    say [format "%-11s %-3s %-13s %6s %6s %5s %6s %6s %4s %5s %5s %7s %6s %7s" slot "" pin launch c-to-Q wire "cells" \
        capture unc crpr hold required data earlier]
    foreach entry $sram_macros {
        lassign $entry slot macro
        foreach corner {fast slow} {
            lassign [dict get $worst_row $corner $macro] shift pin launch_clock clock_to_q wire padding capture \
                uncertainty crpr library_hold required
            say [format "%-11s %-3s %-13s %6.1f %6.1f %5.1f %6.1f %6.1f %4.1f %5.1f %5.1f %7.1f %6.1f %7.1f" $slot \
                [dict get {fast FF slow SS} $corner] [string range $pin [expr {[string last / $pin] + 1}] end] \
                $launch_clock $clock_to_q $wire $padding $capture $uncertainty $crpr $library_hold \
                [expr {$required + $hold_margin}] [expr {$launch_clock + $clock_to_q + $wire}] $shift]
        }
    }
    say "(cells: delay of the hold cells on that path now, left out of the data)"
    say ""

    # TREE
    # The net that each SRAM clock buffer hangs on, against the clock paths
    # of the registers that drive the macro's inputs
    say "SRAM clock buffers in the tree, levels counted in tree cells from the core_clk port"
    say [format "%-11s %-26s %5s %6s %6s %5s  %s" slot "buffer input net" level leaves branch regs "clock gates of the registers"]
    foreach entry $sram_macros {
        lassign $entry slot macro
        set sram_nets [clock_nets [[$block findInst $macro] findITerm clk]]
        set leaves {}
        set branches {}
        set gates {}
        set registers [lsort -unique [lmap row [dict get $rows [list fast $macro]] {lindex $row 12}]]
        foreach register $registers {
            set nets [clock_nets [[$block findInst [string map {\\ {}} $register]] findITerm CLK]]
            lappend leaves [expr {[llength $nets] - 1}]
            set shared 0
            while {$shared < [llength $nets] && [lindex $nets $shared] eq [lindex $sram_nets $shared]} {
                incr shared
            }
            lappend branches [expr {$shared - 1}]
            set gate none
            foreach net $nets {
                set driver [net_driver $net]
                if {$driver ne "NULL" && [regexp {^ICG} [[$driver getMaster] getName]]} {
                    set gate [string map {\\ {}} [$driver getName]]
                }
            }
            dict incr gates $gate
        }
        set range [list [tcl::mathfunc::min {*}$leaves] [tcl::mathfunc::max {*}$leaves] \
            [tcl::mathfunc::min {*}$branches] [tcl::mathfunc::max {*}$branches]]
        say [format "%-11s %-26s %5d %6s %6s %5d  %s" $slot [[lindex $sram_nets end-1] getName] \
            [expr {[llength $sram_nets] - 2}] [join [lsort -unique [lrange $range 0 1]] -] \
            [join [lsort -unique [lrange $range 2 3]] -] [llength $registers] \
            [join [lmap {gate count} $gates {format "%s (%d)" $gate $count}] {, }]]
    }
    say "(leaves: levels of the registers' clock pins; branch: level of the last net that a register's clock"
    say "path shares with the SRAM's; the SRAM's own buffer is one level below its input net)"
    say ""

    # SUMMARY
    say "Per macro: hold cells in front of its inputs, how much earlier its clock must arrive for no hold"
    say "cell to be needed, and the worst setup slack at its inputs at SS now, which an earlier clock takes from"
    say [format "%-11s %7s %9s %9s %9s" slot cells "FF early" "SS early" "SS setup"]
    foreach entry $sram_macros {
        lassign $entry slot macro
        set cells [tcl::mathop::+ {*}[lmap group [concat $group_names several] {value_of $macro_count "$macro $group"}]]
        say [format "%-11s %7d %9.1f %9.1f %9.1f" $slot $cells \
            [expr {max(0.0, [lindex [dict get $worst_row fast $macro] 0])}] \
            [expr {max(0.0, [lindex [dict get $worst_row slow $macro] 0])}] [dict get $setup $macro]]
    }
    say ""
}

# VERDICT
if {[llength $problems] > 10} {
    set problems [concat [lrange $problems 0 9] [list "... [expr {[llength $problems] - 10}] more"]]
}
verdict $problems

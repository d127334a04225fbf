set block [ord::get_db_block]
source [file join [file dirname $::env(TREE_SDC_FILE)] .. flow clock_nets.tcl]

# Nets of the plain register tree below a root net, which drive a register
# clock pin with the root's polarity. Clock gates end the walk.
proc register_leaves {root} {
    set leaves {}
    set queue [list [list $root 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net inverted
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
                set output [[lindex [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0] getNet]
                if {$output ne "NULL"} {
                    lappend queue [list $output [expr {$inverted ^ [regexp {^(INV|CKINV)} $master]}]]
                }
            } elseif {[regexp {^(SDF|DFF|DLL)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                incr registers
            }
        }
        if {$registers && !$inverted} {
            lappend leaves $net
        }
    }
    return $leaves
}

# SRAM CLOCKS
# Each macro's clock gate gets a strong buffer of its own, first driven from
# the input of the leaf buffer that stands nearest the macro's clock pin, so
# that the macro starts out clocked with the registers around it. On the leaf
# net itself the macro's 25 fF pin slowed the leaf's registers by up to
# 70 ps. The advance below then moves the buffer up the tree.
set sram_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set sram_gate [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set dbu [$block getDbUnitsPerMicron]
# The macros' gates mostly came off one net, whose leaves are found once.
set leaves_of {}
foreach entry $::sram_clocks {
    lassign $entry inst_name root_name gate_name
    set iterm [[$block findInst $inst_name] findITerm clk]
    if {![dict exists $leaves_of $root_name]} {
        dict set leaves_of $root_name [register_leaves [$block findNet $root_name]]
    }
    set leaves [dict get $leaves_of $root_name]
    if {![llength $leaves]} {
        error "no register leaf of $root_name for $inst_name"
    }
    lassign [$iterm getAvgXY] found x y
    set box [[$block findInst $inst_name] getBBox]
    set outward [expr {$x > ([$box xMin] + [$box xMax]) / 2 ? 1 : -1}]
    set best ""
    foreach net $leaves {
        set driver [net_driver $net]
        if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
            continue
        }
        lassign [$driver getLocation] dx dy
        set gap [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $gap < $best_gap} {
            set best $driver
            set best_gap $gap
        }
    }
    set buffer [odb::dbInst_create $block $sram_buffer ${inst_name}_clock_buffer]
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    set net [odb::dbNet_create $block ${inst_name}_clock]
    [$buffer findITerm Y] connect $net
    set gate [$block findInst $gate_name]
    [$gate findITerm CLK] connect $net
    $buffer setLocation [expr {round($x + $outward * 5 * $dbu)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED

    # The gate drives the macro's 25 fF clock pin, which the smallest gate
    # that synthesis gives does slowly, so it is sized up and set beside the pin.
    $gate swapMaster $sram_gate
    $gate setLocation [expr {round($x + $outward * 2 * $dbu)}] [expr {round($y)}]
    $gate setPlacementStatus PLACED
    puts [format "clock tree: %s behind %s, beside %s %.1f um from its pin" $inst_name [$buffer getName] \
        [$best getName] [expr {$best_gap / double($dbu)}]]
}

# PORT REGISTERS
# The core_clk registers on port paths must stay within 5% of the period of
# the mean clock arrival. Those that share a leaf with other registers get a
# buffer of their own beside them, driven from the leaf buffer's input. The
# shorter wire takes out most of the 20 to 50 ps by which extraction found
# them later than the tree's estimate, at the far ends of leaves in the
# channels. The register port's budget on cfg_clk is 100 ps, and its
# registers keep their leaves. The first flop of each chain counts too, since
# functional timing holds scan_en at 0 but still times scan_in into SI, where
# it sits on a leaf of the plain tree. Behind a clock gate its own buffer
# would run ahead of the gate's other leaves, and the ECO cannot move it.
set core_net [[$block findBTerm core_clk] getNet]
if {![dict exists $leaves_of [$core_net getName]]} {
    dict set leaves_of [$core_net getName] [register_leaves $core_net]
}
set plain_leaves {}
foreach net [dict get $leaves_of [$core_net getName]] {
    dict set plain_leaves [$net getName] 1
}
set port_registers [port_path_registers {^(scan_en|scan_out|cfg_|core_clk|core_rst_n)} $plain_leaves]
set by_leaf {}
dict for {name inst} $port_registers {
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL" && [string match clknet_* [$net getName]]} {
        dict lappend by_leaf [$net getName] $inst
    }
}
set port_buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
set moved 0
set buffers 0
dict for {leaf_name insts} $by_leaf {
    set leaf [$block findNet $leaf_name]
    set driver [net_driver $leaf]
    if {$driver eq "" || [$driver findITerm A] eq "NULL" || [llength $insts] >= [llength [$leaf getITerms]] - 1} {
        continue
    }
    set buffer [odb::dbInst_create $block $port_buffer ${leaf_name}_port_buffer]
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    set net [odb::dbNet_create $block ${leaf_name}_port_clock]
    [$buffer findITerm Y] connect $net
    set x 0
    set y 0
    foreach inst $insts {
        set iterm [$inst findITerm CLK]
        $iterm disconnect
        $iterm connect $net
        lassign [$inst getLocation] ix iy
        set x [expr {$x + $ix}]
        set y [expr {$y + $iy}]
        incr moved
    }
    $buffer setLocation [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
    $buffer setPlacementStatus PLACED
    incr buffers
}
puts "clock tree: $moved registers on port paths moved to $buffers leaf buffers of their own"

# The tree stays as built: repair may otherwise size its buffers for setup
# and pull registers on port paths away from the mean arrival.
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [regexp {^clknet_|_clock$} [[$pin getNet] getName]]} {
            $inst setDoNotTouch 1
        }
    }
}

# CONSTRAINTS
# With the tree built, the port budgets count from the registers' mean clock
# arrival, so the constraints are read again. scan_en stays free and out of
# setup, as in the floorplan.
set ::clock_tree_built 1
set flow_scan_free 1
source $::env(TREE_SDC_FILE)
set_false_path -setup -from [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM CLOCK ADVANCE
# The macro asks 50 ps of hold at every input, more than its channel
# registers' clock-to-output, so with its clock beside theirs hold repair put
# chains of delay cells on every write data pin. Each macro's clock buffer
# instead moves up its leaf's branch, one parent at a time, until the worst
# hold slack at its inputs reaches the target, which also gives its read paths
# the time. The setup floor keeps the write paths into the macro whole.
set sram_hold_target [expr {$::env(HOLD_SLACK_MARGIN) + 15.0}]
set sram_setup_floor 100.0

proc sram_input_slacks {inst_name} {
    set hold ""
    set setup ""
    foreach pin [get_pins -of_objects [get_cells $inst_name] -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] eq "clk"} {
            continue
        }
        set pin_hold [get_property $pin slack_min]
        set pin_setup [get_property $pin slack_max]
        if {$hold eq "" || $pin_hold < $hold} {
            set hold $pin_hold
        }
        if {$setup eq "" || $pin_setup < $setup} {
            set setup $pin_setup
        }
    }
    list $hold $setup
}

# The tree net above a buffer's input net
proc parent_net {net} {
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
        return ""
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL" || [llength [[$input getNet] getBTerms]]} {
        return ""
    }
    return [$input getNet]
}

# The buffer moves beside the tree buffer that its new net drives through,
# so the long wire to the macro hangs on the buffer's output and not on the
# upper tree net, whose other leaves it would slow.
proc hang_buffer {buffer net location} {
    $buffer setDoNotTouch 0
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $net
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
}

set sram_start {}
set sram_open {}
foreach entry $::sram_clocks {
    set inst_name [lindex $entry 0]
    dict set sram_start $inst_name [sram_input_slacks $inst_name]
    dict set sram_open $inst_name [$block findInst ${inst_name}_clock_buffer]
}
for {set step 1} {$step <= 8 && [dict size $sram_open]} {incr step} {
    set moves {}
    dict for {inst_name buffer} $sram_open {
        set hold [lindex [sram_input_slacks $inst_name] 0]
        set net [[$buffer findITerm A] getNet]
        set parent [parent_net $net]
        if {$hold >= $sram_hold_target || $parent eq ""} {
            dict unset sram_open $inst_name
            continue
        }
        lassign [[net_driver $net] getLocation] x y
        dict set moves $inst_name [list $net [$buffer getLocation]]
        hang_buffer $buffer $parent [list [expr {$x + $dbu}] $y]
    }
    if {![dict size $moves]} {
        break
    }
    estimate_parasitics -placement

    # A step that takes setup at the pins under the floor is undone.
    set undone 0
    dict for {inst_name previous} $moves {
        if {[lindex [sram_input_slacks $inst_name] 1] < $sram_setup_floor} {
            hang_buffer [dict get $sram_open $inst_name] {*}$previous
            dict unset sram_open $inst_name
            incr undone
        }
    }
    if {$undone} {
        estimate_parasitics -placement
    }
}
foreach entry $::sram_clocks {
    set inst_name [lindex $entry 0]
    set buffer [$block findInst ${inst_name}_clock_buffer]
    lassign [dict get $sram_start $inst_name] start_hold start_setup
    lassign [sram_input_slacks $inst_name] hold setup
    puts [format "clock tree: %s clocked from %s, worst input hold %.1f ps before, %.1f after, setup %.1f before, %.1f after" \
        $inst_name [[[$buffer findITerm A] getNet] getName] $start_hold $hold $start_setup $setup]
}

# SCAN ORDER
source [file join [file dirname $::env(TREE_SDC_FILE)] .. flow scan_order.tcl]
estimate_parasitics -placement

# REPAIR
# Setup and hold at both corners, hold with the flow's margin
repair_timing_helper
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

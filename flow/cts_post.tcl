set block [ord::get_db_block]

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

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# SRAM CLOCKS
# Each macro gets a strong buffer of its own, driven from the input of the
# leaf buffer that stands nearest its clock pin, so that it is clocked with
# the registers around it. On the leaf net itself its 25 fF pin slowed the
# leaf's registers by up to 70 ps, and a copy of the leaf buffer clocked it
# 20 to 40 ps after them.
set sram_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set dbu [$block getDbUnitsPerMicron]
foreach entry $::sram_clocks {
    lassign $entry inst_name root_name
    set iterm [[$block findInst $inst_name] findITerm clk]
    set leaves [register_leaves [$block findNet $root_name]]
    if {![llength $leaves]} {
        error "no register leaf of $root_name for $inst_name"
    }
    lassign [$iterm getAvgXY] found x y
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
    $iterm connect $net
    $buffer setLocation [expr {round($x - 2 * $dbu)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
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
# registers keep their leaves.
set port_registers {}
foreach port [concat [all_inputs] [all_outputs]] {
    if {[regexp {^(scan_|cfg_|core_clk|core_rst_n)} [get_full_name $port]]} {
        continue
    }
    if {[get_property $port direction] eq "input"} {
        set cells [get_fanout -from $port -endpoints_only -only_cells -trace_arcs enabled]
    } else {
        set cells [get_fanin -to $port -startpoints_only -only_cells -trace_arcs enabled]
    }
    foreach cell $cells {
        set inst [$block findInst [get_full_name $cell]]
        if {$inst ne "NULL" && [$inst findITerm CLK] ne "NULL" && ![[$inst getMaster] isBlock]} {
            dict set port_registers [$inst getName] $inst
        }
    }
}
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

# REPAIR
# Setup and hold at both corners, hold with the flow's margin
repair_timing_helper
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

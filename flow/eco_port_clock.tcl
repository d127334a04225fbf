# PORT REGISTER CLOCK ECO
# Runs on the routed database. The tree's estimate put the core_clk
# registers on port paths within the 35 ps that sign-off allows of the mean
# arrival, but extraction after routing found whole leaves in the channels up
# to 75 ps late. Each leaf buffer that clocks such registers alone, and is
# more than 15 ps off after extraction, tries being driven from nearby nets
# of the register tree, and keeps the best. Only connections change, so no
# cell moves, and the changed nets are routed again.
source [file join [file dirname [info script]] read_corners.tcl]
source [file join [file dirname [info script]] clock_nets.tcl]
read_corners {slow fast}
read_db $::env(DESIGN_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set clock_tree_built 1

# Each extraction overwrites the one before: a SPEF of the block is 110 MB.
proc extract {name} {
    global platform
    set spef [file join $::env(ECO_DIR) eco.spef]
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }

    # The port budgets count from the register nearest the mean clock
    # arrival, which the constraints pick when they are read. Picked before
    # extraction, the pin left setup 9 ps better than sign-off reads it.
    read_sdc constraints/svd_engine_func.sdc
    set_propagated_clock [all_clocks]
}

# Clock arrival at SS, the latest of the corners
proc mid_arrival {pin} {
    get_property $pin arrival_max_rise
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# REGISTER TREE
# Nets of the ungated core_clk tree, from the port down through buffers.
set tree_nets {}
set queue [list [[$block findBTerm core_clk] getNet]]
while {[llength $queue]} {
    set queue [lassign $queue net]
    dict set tree_nets [$net getName] $net
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend queue $output
            }
        }
    }
}

# REGISTERS ON PORT PATHS
# As the clock report counts them: scan_en, scan_out, clock and reset ports
# are left out, and a chain's first flop counts only on the plain tree, where
# the tree step gave it a buffer of its own.
set port_registers [port_path_registers {^(scan_en|scan_out|core_clk|cfg_clk|core_rst_n|cfg_rst_n)} $tree_nets]

# OFFSETS
# Mean arrival over every core_clk register, and the leaf buffers whose
# registers are all on port paths.
proc offsets {} {
    global port_registers tree_nets block
    set times {}
    set groups {}
    set leaf_times {}
    set root_leaves {}
    foreach pin [all_registers -clock core_clk -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[regexp {^(ICG|fakeram)} [get_property $cell ref_name]]} {
            continue
        }
        set time [mid_arrival $pin]
        lappend times $time
        if {[dict exists $port_registers [get_full_name $cell]]} {
            set net [[[$block findInst [get_full_name $cell]] findITerm CLK] getNet]
            dict lappend groups [$net getName] $time
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set result [dict create mean $mean]
    dict for {name group_times} $groups {
        set net [$block findNet $name]
        set sinks [llength [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : 1}}]]
        if {$sinks != [llength $group_times] || ![dict exists $tree_nets $name]} {
            dict set result other $name [expr {[tcl::mathop::+ {*}$group_times] / [llength $group_times] - $mean}]
            continue
        }
        dict set result leaves $name [expr {[tcl::mathop::+ {*}$group_times] / [llength $group_times] - $mean}]
        dict set leaf_times $name $group_times
    }

    # A pure leaf moves with the highest net above it whose whole subtree
    # clocks port registers alone, so that sibling leaves move together.
    set ::purity {}
    set root_times {}
    if {[dict exists $result leaves]} {
        dict for {name offset} [dict get $result leaves] {
            set root $name
            while 1 {
                set input [[[net_driver [$block findNet $root]] findITerm A] getNet]
                set upper [net_driver $input]
                if {$upper eq "" || ![regexp {^(BUF|HB)} [[$upper getMaster] getName]] || ![pure_net $input]} {
                    break
                }
                set root [$input getName]
            }
            dict lappend root_leaves $root $name
            dict lappend root_times $root {*}[dict get $leaf_times $name]
        }
        dict for {root times} $root_times {
            dict set result roots $root [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean}]
            dict set result under $root [dict get $root_leaves $root]
        }
    }
    return $result
}

# True when every clock pin below the net belongs to a register on a port path
proc pure_net {net} {
    global port_registers
    set name [$net getName]
    if {[dict exists $::purity $name]} {
        return [dict get $::purity $name]
    }
    set pure 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            set pure [expr {$output ne "NULL" && [pure_net $output]}]
        } else {
            set pure [expr {[[$iterm getMTerm] getName] eq "CLK" &&
                            [dict exists $port_registers [string map {\\ ""} [$inst getName]]]}]
        }
        if {!$pure} {
            break
        }
    }
    dict set ::purity $name $pure
    return $pure
}

proc farthest {result} {
    set worst 0.0
    foreach kind {leaves other} {
        if {[dict exists $result $kind]} {
            foreach offset [dict values [dict get $result $kind]] {
                set worst [expr {max($worst, abs($offset))}]
            }
        }
    }
    return $worst
}

# MOVES
proc move_input {buffer net} {
    set kept [$buffer isDoNotTouch]
    $buffer setDoNotTouch 0
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    $buffer setDoNotTouch $kept
}

# The given nets are routed again and the layout extracted anew.
proc reroute {nets name} {
    global_route -start_incremental
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(ECO_DRC) -droute_end_iter 64 -verbose 1
    extract $name
}

# CANDIDATES
# Register tree nets within 60 um of the buffer, other than those that
# clock port registers alone and so may move and the SRAM clocks, which run
# well ahead of the registers, ordered by the arrival that they would give: the net's
# arrival at its driver's output plus the leaf buffer's own delay as routed.
# The wire to a new net makes the real arrival later and the net's other
# loads slower, so the best few are tried in the layout.
proc candidates {result kind name count} {
    global block tree_nets dbu
    set mean [dict get $result mean]
    set offset [dict get $result $kind $name]
    set buffer [net_driver [$block findNet $name]]
    set input_net [[$buffer findITerm A] getNet]
    set input_pin [get_pins -of_objects [get_cells [$buffer getName]] -filter "direction == input"]
    set buffer_delay [expr {$mean + $offset - [mid_arrival $input_pin]}]
    lassign [centre $buffer] bx by
    set ranked {}
    dict for {candidate_name candidate} $tree_nets {
        if {$candidate eq $input_net || [pure_net $candidate] || [string match *_macro_clock $candidate_name]} {
            continue
        }
        set driver [net_driver $candidate]
        if {$driver eq "" || $driver eq $buffer} {
            continue
        }
        lassign [centre $driver] dx dy
        if {(abs($dx - $bx) + abs($dy - $by)) / double($dbu) > 60.0} {
            continue
        }
        set output_pin [get_pins -of_objects [get_cells [$driver getName]] -filter "direction == output"]
        set predicted [expr {[mid_arrival $output_pin] + $buffer_delay - $mean}]
        lappend ranked [list [expr {abs($predicted)}] $candidate]
    }
    return [lmap entry [lrange [lsort -real -index 0 $ranked] 0 $count-1] {lindex $entry 1}]
}

proc net_signatures {} {
    set signatures {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        dict set signatures [$net getName] [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getInst] getLocation]
        }]]
    }
    return $signatures
}

# Nets that are new or whose pins changed or moved since the signatures given
proc changed_nets {before} {
    set changed {}
    dict for {name signature} [net_signatures] {
        if {![dict exists $before $name] || [dict get $before $name] ne $signature} {
            lappend changed [[ord::get_db_block] findNet $name]
        }
    }
    return $changed
}

# EXTRACTION
extract trial0

# STALE HOLD BUFFERS
# Hold buffers between a stream input and its first registers were sized
# against the register clocks as the tree left them, and the moves below put
# those clocks up to 70 ps earlier. The buffers are taken out first, and the
# repair at the end pads hold again against the clocks as they then stand.
# Port buffers stay. The stream inputs are the constraints' own lists.
set stale_buffers {}
foreach port [concat $::load_in $::unload_in] {
    set queue [list [[$block findBTerm [get_full_name $port]] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                continue
            }
            if {[regexp {^hold[0-9]+$} [$inst getName]]} {
                lappend stale_buffers [$inst getName]
            } elseif {![regexp {^input[0-9]+$} [$inst getName]]} {
                continue
            }
            lappend queue [[$inst findITerm Y] getNet]
        }
    }
}

# Hold buffers in front of the SRAM inputs were sized on the placement
# estimate of the long SRAM clock wires, which read the macro clocks up to
# 70 ps later than extraction does, and go the same way.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "clk" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set driver [net_driver [$iterm getNet]]
        while {$driver ne "" && [regexp {^hold[0-9]+$} [$driver getName]]} {
            lappend stale_buffers [$driver getName]
            set driver [net_driver [[$driver findITerm A] getNet]]
        }
    }
}
set fillers [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getType] eq "CORE_SPACER" ? [[$inst getMaster] getName] : [continue]}
}]
set filler_masters [lsort -unique $fillers]
set stale_buffers [lsort -unique $stale_buffers]
if {[llength $stale_buffers]} {
    set before_removal [net_signatures]
    remove_buffers {*}[lmap name $stale_buffers {get_cells $name}]
    filler_placement $filler_masters
    reroute [changed_nets $before_removal] removal
    puts [format "port clock ECO: %d hold buffers on stream and SRAM inputs removed, setup %.1f ps, hold %.1f ps" \
        [llength $stale_buffers] [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
}

# TRIALS
# The subtrees more than 15 ps off are taken worst first. Each tries its
# best four candidates in the layout, and the next four while none has
# brought it within 30 ps, and keeps the one that brings it nearest the
# mean, or else goes back to its own net. A trial may not take any other
# port register farther out than the worst one was (with 2 ps for the noise
# of routing again) unless all stay within 30 ps. Setup at SS may fall by up
# to 30 ps and hold at FF by up to 20 ps below zero or below where they
# stood, which the repair below takes back.
set result [offsets]
set trial 0
set setup_floor [expr {min(0.0, [worst_slack -max -corner slow]) - 30.0}]
set hold_floor [expr {min(0.0, [worst_slack -min -corner fast]) - 20.0}]
puts [format "port clock ECO: registers on port paths up to %.1f ps from the mean before, setup %.1f ps, hold %.1f ps" \
    [farthest $result] [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
# Subtrees that hang from one net and are off the same way move together,
# since moving one alone loads their common net and shifts the others.
set units {}
dict for {name offset} [dict get $result roots] {
    if {abs($offset) > 15.0} {
        set parent [[[net_driver [$block findNet $name]] findITerm A] getNet]
        dict lappend units "[$parent getName] [expr {$offset > 0}]" $name
    }
}
set units [lsort -real -decreasing -index 0 [lmap {key names} $units {
    list [tcl::mathfunc::max {*}[lmap name $names {expr {abs([dict get $result roots $name])}}]] $names
}]]
proc unit_offset {result kind names} {
    set worst 0.0
    foreach name $names {
        set offset [dict get $result $kind $name]
        if {abs($offset) > abs($worst)} {
            set worst $offset
        }
    }
    return $worst
}
# The reading after a trial, printed after the words given: the unit's
# offset, the farthest of the other port registers, the worst setup at SS and
# hold at FF, and with it whether the trial brings the unit 3 ps nearer the
# mean than the best so far within the rules above.
proc trial_reading {kind names under limit best_offset words} {
    global setup_floor hold_floor
    set trial_result [offsets]
    set trial_offset [unit_offset $trial_result $kind $names]
    set others_result $trial_result
    dict set others_result leaves [dict remove [dict get $trial_result leaves] {*}$under]
    set others [farthest $others_result]
    set setup [worst_slack -max -corner slow]
    set hold [worst_slack -min -corner fast]
    puts [format "port clock ECO: %s %s: %+.1f ps, the others up to %.1f ps, setup %.1f ps, hold %.1f ps" \
        $names $words $trial_offset $others $setup $hold]
    set better [expr {abs($trial_offset) < abs($best_offset) - 3.0 && $others <= max($limit + 2.0, 30.0) &&
                      $setup >= $setup_floor && $hold >= $hold_floor}]
    dict create result $trial_result offset $trial_offset better $better
}

# Each trial moves the buffers of the given subtrees, of the kind roots or
# leaves, to a candidate net and keeps the best, as described above.
proc move_trials {kind names} {
    global block result trial
    set offset [unit_offset $result $kind $names]
    set limit [farthest $result]
    set buffers [lmap name $names {net_driver [$block findNet $name]}]
    set home [[[lindex $buffers 0] findITerm A] getNet]
    set current $home
    set best $home
    set best_offset $offset
    set best_result $result
    if {$kind eq "roots"} {
        set under [concat {*}[lmap name $names {dict get $result under $name}]]
    } else {
        set under $names
    }
    set ranked [candidates $result $kind [lindex $names 0] 8]
    foreach candidate $ranked {
        if {[lsearch $ranked $candidate] >= 4 && abs($best_offset) <= 30.0} {
            break
        }
        foreach buffer $buffers {
            move_input $buffer $candidate
        }
        reroute [list $current $candidate] trial[incr trial]
        set current $candidate
        set reading [trial_reading $kind $names $under $limit $best_offset "from [$candidate getName]"]
        if {[dict get $reading better]} {
            set best $candidate
            set best_offset [dict get $reading offset]
            set best_result [dict get $reading result]
        }
    }
    if {$current ne $best} {
        foreach buffer $buffers {
            move_input $buffer $best
        }
        reroute [list $current $best] trial[incr trial]
        set best_result [offsets]
    }
    set result $best_result
    puts [format "port clock ECO: %s kept on %s at %+.1f ps" $names [$best getName] [unit_offset $result $kind $names]]
    if {[unit_offset $result $kind $names] < -15.0} {
        size_trials $kind $names $under $limit
    }
}

# SIZE TRIALS
# A unit still more than 15 ps early on the net it kept tries its buffers one,
# two and three sizes weaker, which clocks its registers later in place, and
# keeps the best size under the rules of the net trials. Its registers' clock
# pins may then see at most 50 ps of slew at SS; sign-off's limit is 60 ps at
# TT. A smaller cell stands within the larger one's place, so nothing moves.
# On build r11 the unload and load stream registers kept leaves 29 to 31 ps
# early, where the next candidate net was 35 ps or more late, and their input
# paths set sign-off's worst setup (+9.5 ps), while the outputs that they
# launch had +57.8 ps.
set buffer_sizes {2 3 4 4f 5 6f 8 10 12 12f 16f 24}

proc weaker_master {master steps} {
    if {![regexp {^BUFx([0-9]+f?)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> size flavour]} {
        return ""
    }
    set index [expr {[lsearch -exact $::buffer_sizes $size] - $steps}]
    if {$index < 0} {
        return ""
    }
    set weaker [[ord::get_db] findMaster BUFx[lindex $::buffer_sizes $index]_$flavour]
    expr {$weaker eq "NULL" ? "" : $weaker}
}

proc swap_buffer {buffer master} {
    set kept [$buffer isDoNotTouch]
    $buffer setDoNotTouch 0
    $buffer swapMaster $master
    $buffer setDoNotTouch $kept
}

# The worst rising slew at the clock pins on the given nets, in ps
proc clock_slew {names} {
    set worst 0.0
    foreach name $names {
        foreach pin [get_pins -of_objects [get_nets $name]] {
            if {[get_property $pin direction] eq "input"} {
                set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
            }
        }
    }
    return $worst
}

proc size_trials {kind names under limit} {
    global block result trial
    set buffers [lmap name $names {net_driver [$block findNet $name]}]
    set home [lmap buffer $buffers {$buffer getMaster}]
    set nets [concat {*}[lmap buffer $buffers {list [[$buffer findITerm A] getNet] [[$buffer findITerm Y] getNet]}]]
    set best $home
    set best_offset [unit_offset $result $kind $names]
    set best_result $result
    for {set steps 1} {$steps <= 3} {incr steps} {
        set masters [lmap master $home {weaker_master $master $steps}]
        if {"" in $masters} {
            break
        }
        foreach buffer $buffers master $masters {
            swap_buffer $buffer $master
        }
        reroute $nets trial[incr trial]
        set slew [clock_slew $under]
        set reading [trial_reading $kind $names $under $limit $best_offset [format "on %s, clock slew %.1f ps" \
            [join [lsort -unique [lmap master $masters {$master getName}]]] $slew]]
        if {[dict get $reading better] && $slew <= 50.0} {
            set best $masters
            set best_offset [dict get $reading offset]
            set best_result [dict get $reading result]
        }
    }
    if {[lmap buffer $buffers {$buffer getMaster}] ne $best} {
        foreach buffer $buffers master $best {
            swap_buffer $buffer $master
        }
        reroute $nets trial[incr trial]
        set best_result [offsets]
    }
    set result $best_result
    puts [format "port clock ECO: %s kept as %s at %+.1f ps" $names \
        [join [lsort -unique [lmap master $best {$master getName}]]] [unit_offset $result $kind $names]]
}

foreach entry $units {
    set names [lindex $entry 1]
    if {abs([unit_offset $result roots $names]) > 15.0} {
        move_trials roots $names
    }
}

# The leaves of one subtree can stand 20 ps apart, and then no net suits
# them all. A leaf that is still more than 30 ps off tries its candidates
# alone. Each leaf's offset is read when its turn comes, since every trial
# before it moves the others.
foreach name [dict keys [dict get $result leaves]] {
    if {abs([dict get $result leaves $name]) > 30.0} {
        move_trials leaves [list $name]
    }
}

# REPAIR
# Setup at SS and hold at FF are repaired on the extracted wires. New cells
# go into the space of filler cells, and the tree stays as it is. Nets whose
# pins changed or moved lose their wires and are routed again. Hold is
# padded to 15 ps so that 10 ps remain at sign-off: on build r11, padded to
# 12 ps, this session's last reading put every hold end at +14.0 ps or more,
# and sign-off read +9.9 ps at the first flop of scan chain 15, whose port
# budget counts from another reference register there.
set setup_margin 15
set hold_margin 15

if {[worst_slack -min -corner fast] < $hold_margin || [worst_slack -max -corner slow] < $setup_margin} {
    set before_repair [net_signatures]
    remove_fillers
    global_route -start_incremental
    repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -skip_last_gasp -skip_cell_moves -verbose
    detailed_placement
    filler_placement $filler_masters
    set rerouted 0
    foreach net [changed_nets $before_repair] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(ECO_DRC) -droute_end_iter 64 -verbose 1
    extract hold
    set result [offsets]
    puts "port clock ECO: timing repair, $rerouted nets routed again"
}
puts [format "port clock ECO: %d trials, registers on port paths up to %.1f ps from the mean after, setup %.1f ps, hold %.1f ps" \
    $trial [farthest $result] [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
foreach kind {leaves other} {
    if {[dict exists $result $kind]} {
        dict for {name offset} [dict get $result $kind] {
            puts [format "port clock ECO: %-40s %+6.1f ps" $name $offset]
        }
    }
}
write_db $::env(ECO_ODB)

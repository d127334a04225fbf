# FUNCTIONAL ECO
# Runs on the routed and signed-off database of the release before. The
# registers whose next state differs between the two synthesized netlists
# get the fan-in cones of the new netlist, copied gate by gate; new registers
# come in as scan flops on the clock net of a register beside them in the
# source, and join the scan chains. The cells that then drive nothing are
# removed. Every other cell keeps its place: only the new cells are placed,
# in free sites near the cells that they connect, and only the nets whose
# pins changed are routed again.
source [file join [file dirname [info script]] read_corners.tcl]
source [file join [file dirname [info script]] clock_nets.tcl]
source $::env(ECO_STEPS)
read_corners {slow fast}
read_db $::env(DESIGN_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set clock_tree_built 1

# Each extraction overwrites the one before. The port budgets count from the
# register nearest the mean clock arrival, which the constraints pick when
# they are read, so they are read after each extraction.
proc extract {} {
    global platform
    set spef [file join $::env(ECO_DIR) eco.spef]
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    read_sdc constraints/svd_engine_func.sdc
    set_propagated_clock [all_clocks]
}

proc timing_line {words} {
    puts [format "function ECO: %s, setup %.1f ps at SS, hold %.1f ps at FF" $words \
        [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {first second} {
    lassign $first x1 y1
    lassign $second x2 y2
    expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

# Database names escape the brackets of the source's names.
set by_source {}
foreach inst [$block getInsts] {
    set plain [string map {\\ ""} [$inst getName]]
    if {[$inst findITerm CLK] ne "NULL"} {
        dict set by_source [lindex [split $plain \$] 0] $inst
    }
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "eco_[regsub -all {[^A-Za-z0-9_.]} [$inst getName] _]_$pin"]
        $iterm connect $net
    }
    return $net
}

# The start's cells, with place and size, for the account at the end
set start_cells {}
set start_fillers {}
set filler_masters {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        dict set filler_masters [[$inst getMaster] getName] 1
        lappend start_fillers [list [$inst getName] [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
    }
}

# The start's placed cells are fixed while the edits are placed, which
# otherwise moves unfixed neighbours, and are set free again after.
set held_cells {}
proc hold_start_cells {} {
    global block start_cells held_cells
    foreach inst [$block getInsts] {
        if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"
            && [[$inst getMaster] getType] ne "CORE_SPACER"} {
            $inst setPlacementStatus FIRM
            lappend held_cells $inst
        }
    }
}

proc release_start_cells {} {
    global held_cells
    foreach inst $held_cells {
        $inst setPlacementStatus PLACED
    }
    set held_cells {}
}

# The placement of the edits takes every filler out. Each filler of the
# start comes back under its own name and place unless a cell now stands
# there, and new fillers close the gaps that are left.
proc restore_fillers {} {
    global block start_fillers filler_masters
    set rows {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER" || [[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set rows [dict map {y spans} $rows {lsort -integer -index 0 $spans}]
    set restored 0
    set displaced {}
    foreach filler $start_fillers {
        lassign $filler name master x y orient
        set right [expr {$x + [$master getWidth]}]
        set clear 1
        if {[dict exists $rows $y]} {
            set spans [dict get $rows $y]
            set index [lsearch -bisect -integer -index 0 $spans [expr {$right - 1}]]
            if {$index >= 0 && [lindex $spans $index 1] > $x} {
                set clear 0
            }
        }
        if {$clear} {
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr restored
        } else {
            lappend displaced $name
        }
    }
    filler_placement -prefix ECO_FILLER_ [dict keys $filler_masters]
    global_connect
    puts "function ECO: $restored fillers of the start restored, [llength $displaced] displaced: [join $displaced {, }]"
}

# The pins of every signal net, for the account of changed nets at the end
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }]]
    }
    return $pins
}
set start_nets [net_pins]

extract
timing_line "before the change"
eco_session_open

# CONES
# Written by flow/eco_cones.py: registers that differ or are new, the nets
# that drive their pins, the gates of their cones and the leaves that these
# read, in the new netlist's names.
set registers {}
set clocks {}
set outputs {}
set drives {}
set gates {}
set leaves {}
set handle [open $::env(ECO_CONES)]
while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
        register { dict set registers [lindex $fields 1] [lrange $fields 2 end] }
        clock    { dict set clocks [lindex $fields 1] [lindex $fields 2] }
        output   { dict set outputs [lindex $fields 1] [lindex $fields 3] }
        drive    { lappend drives [lrange $fields 1 3] }
        gate     { lappend gates [lrange $fields 1 end] }
        leaf     { dict set leaves [lindex $fields 1] [lindex $fields 2] }
    }
}
close $handle

set added {}

# NEW REGISTERS
# Scan twins of the netlist's flops, under its names. Their clocks are
# chosen with their places below.
set new_registers {}
dict for {source entry} $registers {
    lassign $entry status name cell
    if {$status ne "new"} {
        continue
    }
    if {![regexp {^DFFHQNx(\d+)_(ASAP7_75t_\w+)$} $cell -> drive flavour]} {
        error "function ECO: no scan twin for $cell of $source"
    }
    # The database escapes the brackets of bus registers, as the DEF does.
    set name [string map {[ {\[} ] {\]}} $name]
    set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_$flavour] $name]
    dict set by_source $source $inst
    dict set new_registers $source $inst
    lappend added $name
}

# GATES
set eco_nets {}
proc eco_net {name} {
    global eco_nets leaves block by_source
    if {[dict exists $leaves $name]} {
        set key [dict get $leaves $name]
        switch -- [lindex $key 0] {
            register {
                return [output_net [dict get $by_source [lindex $key 1]] [lindex $key 2]]
            }
            port {
                # Every port meets one buffer, so a gate reads the buffer's output.
                set net [[$block findBTerm [lindex $key 1]] getNet]
                set buffer [[lindex [$net getITerms] 0] getInst]
                return [[$buffer findITerm Y] getNet]
            }
            default {
                error "function ECO: leaf $name of kind [lindex $key 0] is not handled"
            }
        }
    }
    if {![dict exists $eco_nets $name]} {
        dict set eco_nets $name [odb::dbNet_create $block "eco_$name"]
    }
    return [dict get $eco_nets $name]
}

foreach gate $gates {
    set connections [lassign $gate name cell]
    set inst [odb::dbInst_create $block [$db findMaster $cell] "eco_$name"]
    foreach connection $connections {
        lassign [split $connection =] pin net
        [$inst findITerm $pin] connect [eco_net $net]
    }
    lappend added "eco_$name"
}

# New registers drive the nets that their outputs have in the cones.
dict for {source net} $outputs {
    if {[dict exists $new_registers $source]} {
        [[dict get $new_registers $source] findITerm QN] connect [eco_net $net]
    }
}

# DRIVES
# The old data net of a changed register is kept for the sweep below.
set dead_candidates {}
foreach drive $drives {
    lassign $drive source pin net
    set iterm [[dict get $by_source $source] findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        lappend dead_candidates [$iterm getNet]
        $iterm disconnect
    }
    $iterm connect [eco_net $net]
}

# PLACES OF NEW CELLS
# Each new cell starts at the mean of the cells on its nets, found by a few
# rounds of averaging from the old cells alone. A new register then moves
# beside the nearest register of its own unit on its source clock net, and
# takes that register's clock leaf and scan enable, and the gates are
# averaged again around it.
set new_insts [lmap name $added {$block findInst $name}]

proc average_places {insts fixed} {
    global new_insts
    set placed $fixed
    for {set round 0} {$round < 8} {incr round} {
        foreach inst $insts {
            set points {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                    continue
                }
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour eq $inst} {
                        continue
                    }
                    if {[lsearch -exact $new_insts $neighbour] < 0 || [dict exists $placed [$neighbour getName]]} {
                        lappend points [centre $neighbour]
                    }
                }
            }
            if {[llength $points]} {
                set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
                set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                dict set placed [$inst getName] 1
            }
        }
    }
}
average_places $new_insts {}

proc module_of {source} {
    string range $source 0 [string last . $source]
}

set fixed {}
dict for {source inst} $new_registers {
    set siblings [lmap sibling [dict get $clocks $source] {
        expr {[module_of $sibling] eq [module_of $source] ? $sibling : [continue]}
    }]
    if {![llength $siblings]} {
        set siblings [dict get $clocks $source]
    }
    set best ""
    foreach sibling $siblings {
        set other [dict get $by_source $sibling]
        set gap [distance [centre $inst] [centre $other]]
        if {$best eq "" || $gap < $best_gap} {
            set best $other
            set best_gap $gap
        }
    }
    $inst setLocation {*}[$best getLocation]
    [$inst findITerm CLK] connect [[$best findITerm CLK] getNet]
    [$inst findITerm SE] connect [[$best findITerm SE] getNet]
    dict set fixed [$inst getName] 1
    puts [format "function ECO: %s beside %s, clocked from %s" $source [$best getName] \
        [[[$best findITerm CLK] getNet] getName]]
}
average_places [lmap inst $new_insts {expr {[dict exists $fixed [$inst getName]] ? [continue] : $inst}}] $fixed

# DEAD CELLS
# Cells whose outputs no longer reach a pin are removed, back from the old
# data nets, with the nets that they leave empty.
proc sinks {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr count
        }
    }
    return $count
}

proc sweep {nets} {
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[sinks $net]} {
            continue
        }
        set driver [net_driver $net]
        if {$driver eq "" || [[$driver getMaster] isBlock] || [$driver findITerm CLK] ne "NULL"} {
            continue
        }
        set live 0
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [sinks [$iterm getNet]]} {
                set live 1
            }
        }
        if {$live} {
            continue
        }
        set inputs {}
        foreach iterm [$driver getITerms] {
            set input [$iterm getNet]
            if {$input ne "NULL" && ![$iterm isOutputSignal] && [$input getSigType] ni {POWER GROUND}} {
                lappend inputs $input
            }
        }
        set outputs [lmap iterm [$driver getITerms] {
            expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
        }]
        odb::dbInst_destroy $driver
        foreach output $outputs {
            if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
                odb::dbNet_destroy $output
            }
        }
        lappend nets {*}$inputs
    }
}
sweep $dead_candidates

# SCAN CHAINS
# Each chain is read from the layout, back from every scan input pin (SI of
# a flop, D of a lockup latch) through buffers and inverters to the flop,
# latch or scan_in port that feeds it. The inverters on the way count
# towards the chain's inversion.
proc scan_source {iterm} {
    set inversions 0
    set net [$iterm getNet]
    while 1 {
        foreach bterm [$net getBTerms] {
            return [list port [$bterm getName] $inversions]
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            error "function ECO: scan net [$net getName] has no driver"
        }
        if {[$driver findITerm CLK] ne "NULL"} {
            return [list cell $driver $inversions]
        }
        set master [[$driver getMaster] getName]
        if {![regexp {^(BUF|HB|INV)} $master]} {
            error "function ECO: scan path through [$driver getName] ($master)"
        }
        if {[string match INV* $master]} {
            incr inversions
        }
        set net [[$driver findITerm A] getNet]
    }
}

proc scan_input {inst} {
    expr {[$inst findITerm SI] ne "NULL" ? [$inst findITerm SI] : [$inst findITerm D]}
}

# Chains as lists of members from scan_in[k], and each chain's inversions on
# its wires
proc read_chains {} {
    global block chain_wire_inversions
    set successor {}
    set heads {}
    set chain_wire_inversions {}
    set inversions_into {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SI] eq "NULL" && ![string match scan_lockup_* [$inst getName]]} {
            continue
        }
        if {[[scan_input $inst] getNet] eq "NULL"} {
            continue
        }
        lassign [scan_source [scan_input $inst]] kind source inversions
        if {$kind eq "port"} {
            regexp {\[(\d+)\]} $source -> chain
            dict set heads $chain $inst
        } else {
            dict set successor $source $inst
        }
        dict set inversions_into $inst $inversions
    }
    set chains {}
    for {set chain 0} {$chain < 16} {incr chain} {
        set members {}
        set wire 0
        set inst [dict get $heads $chain]
        while 1 {
            lappend members $inst
            incr wire [dict get $inversions_into $inst]
            if {![dict exists $successor $inst]} {
                break
            }
            set inst [dict get $successor $inst]
        }
        dict set chains $chain $members
        dict set chain_wire_inversions $chain $wire
    }
    return $chains
}

proc flop_count {members} {
    llength [lmap inst $members {expr {[string match scan_lockup_* [$inst getName]] ? [continue] : 1}}]
}

# Puts a flop ahead of a chain member: the flop takes the net that fed the
# member, and the member takes the flop's output.
proc insert_ahead {successor flop} {
    set input [scan_input $successor]
    set into [$input getNet]
    $input disconnect
    [$flop findITerm SI] connect $into
    $input connect [output_net $flop QN]
}

# Takes a flop out of its chain: its successor takes the net that fed it,
# and the buffers behind it that then drive nothing are swept.
proc take_out {flop successor} {
    set into [[$flop findITerm SI] getNet]
    set input [scan_input $successor]
    set old [$input getNet]
    $input disconnect
    [$flop findITerm SI] disconnect
    $input connect $into
    sweep [list $old]
}

proc successor_in {chains member} {
    dict for {chain members} $chains {
        set index [lsearch -exact $members $member]
        if {$index >= 0} {
            return [lindex $members $index+1]
        }
    }
    return ""
}

proc cfg_flop {inst} {
    string match cfg_clk [scan_clock_root $inst]
}

# The clock port that a flop's clock comes from, through buffers and gates
proc scan_clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 30} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        set net [$input getNet]
    }
    return ""
}

set chains [read_chains]
set lengths [dict map {chain members} $chains {flop_count $members}]
puts "function ECO: chain lengths before [dict values $lengths]"

# A cfg_clk flop joins chain 11 behind the nearest cfg_clk flop, ahead of
# the lockup latch. A core_clk flop joins the shortest chains, behind the
# nearest flop of one of them. Then, while chain 11 is two flops longer than
# the shortest, its core_clk flop nearest to a shortest chain moves there.
proc shortest {lengths} {
    set low [tcl::mathfunc::min {*}[dict values $lengths]]
    dict keys [dict filter $lengths value $low]
}

proc nearest_member {inst candidates} {
    set best ""
    foreach member $candidates {
        set gap [distance [centre $inst] [centre $member]]
        if {$best eq "" || $gap < $best_gap} {
            set best $member
            set best_gap $gap
        }
    }
    return $best
}

# Flops of the given chains that neither start nor end one, and so are on no
# port path through the scan ports
proc core_members {chains chain_list} {
    set members {}
    foreach chain $chain_list {
        foreach inst [lrange [dict get $chains $chain] 1 end-1] {
            if {![string match scan_lockup_* [$inst getName]] && ![cfg_flop $inst]} {
                lappend members $inst
            }
        }
    }
    return $members
}

proc chain_of {chains inst} {
    dict for {chain members} $chains {
        if {[lsearch -exact $members $inst] >= 0} {
            return $chain
        }
    }
    return ""
}

dict for {source inst} $new_registers {
    if {[cfg_flop $inst]} {
        set candidates [lmap member [dict get $chains 11] {expr {[cfg_flop $member] ? $member : [continue]}}]
    } else {
        set candidates [core_members $chains [shortest $lengths]]
    }
    set member [nearest_member $inst $candidates]
    set chain [chain_of $chains $member]
    set successor [successor_in $chains $member]
    if {$successor eq ""} {
        error "function ECO: [$member getName] ends chain $chain"
    }
    insert_ahead $successor $inst
    set chains [read_chains]
    dict set lengths $chain [flop_count [dict get $chains $chain]]
    puts "function ECO: $source joins scan chain $chain behind [$member getName]"
}

# The flop that moves gains a scan load on its output, so it is taken from
# those with 150 ps of setup slack there.
while {[dict get $lengths 11] - [tcl::mathfunc::min {*}[dict values $lengths]] > 1} {
    set targets [core_members $chains [shortest $lengths]]
    set best ""
    foreach flop [core_members $chains 11] {
        set output [get_pins -of_objects [get_cells [$flop getName]] -filter "direction == output"]
        if {[get_property $output slack_max] < 150.0} {
            continue
        }
        set member [nearest_member $flop $targets]
        set gap [distance [centre $flop] [centre $member]]
        if {$best eq "" || $gap < $best_gap} {
            set best $flop
            set best_member $member
            set best_gap $gap
        }
    }
    take_out $best [successor_in $chains $best]
    set chains [read_chains]
    insert_ahead [successor_in $chains $best_member] $best
    set chains [read_chains]
    set lengths [dict map {chain members} $chains {flop_count $members}]
    puts [format "function ECO: %s moves from scan chain 11 to chain %s, behind %s, %.1f um away" [$best getName] \
        [chain_of $chains $best] [$best_member getName] [expr {$best_gap / double($dbu)}]]
}
puts "function ECO: chain lengths after [dict values $lengths]"

set out [open $::env(SCAN_CHAINS_OUT) w]
puts $out "# chain, length in flops, inverted (1 when scan_out is the complement of the bit shifted in)"
dict for {chain members} $chains {
    set length [flop_count $members]
    set lockup [expr {[llength $members] - $length}]
    set inverted [expr {($length + [dict get $chain_wire_inversions $chain]) % 2}]
    puts $out "chain $chain length $length inverted $inverted lockup $lockup"
}
close $out

# PLACEMENT AND ROUTING
# The edits are placed and routed in one session: only new cells move, and
# the nets whose pins changed are routed again (tools/eco_steps.tcl).
set route_args [list -output_drc $::env(ECO_DRC) -droute_end_iter 64 -verbose 1]
set extract_args [list -ext_model_file $platform/rcx_patterns.rules]
hold_start_cells
eco_place_route $route_args $extract_args
extract
timing_line "after the change"

# REPAIR
# Setup and hold are repaired on the extracted wires, with every cell and net
# of the release before kept as it is, so the repair sizes and buffers the new
# logic alone. This session reads setup about 5 ps below sign-off, so the new
# paths aim at 12 ps here. Hold is then padded to 15 ps with scan_en free,
# which times the new links of the chains as well.
set kept {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"
        && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend kept $inst
    }
}
set kept_nets {}
foreach net [$block getNets] {
    if {![string match eco_* [$net getName]] && ![$net isDoNotTouch] && ![$net isSpecial]} {
        $net setDoNotTouch 1
        lappend kept_nets $net
    }
}
repair_timing -setup -setup_margin 12 -skip_last_gasp -verbose
unset_case_analysis [get_ports scan_en]
eco_hold_repair 15
set_case_analysis 0 [get_ports scan_en]
foreach inst $kept {
    $inst setDoNotTouch 0
}
foreach net $kept_nets {
    $net setDoNotTouch 0
}

# ROUTING AND FILL
# Antenna violations on the routed nets are repaired, then the fillers come
# back.
set result [eco_place_route $route_args $extract_args]
puts "function ECO: routed, $result"
set antennas [check_antennas]
if {$antennas > 0} {
    repair_antennas
    set result [eco_place_route $route_args $extract_args]
    puts "function ECO: $antennas antenna violations repaired, $result, [check_antennas] left"
}
release_start_cells
restore_fillers
extract
timing_line "after repair"
report_checks -path_delay max -corner slow -format end -group_path_count 10
report_checks -path_delay min -corner fast -format end -group_path_count 10

# ACCOUNT
# Cells against the start: added, removed, resized and moved
set cell_counts {added 0 removed 0 resized 0 moved 0}
set end_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set end_cells $name 1
    if {![dict exists $start_cells $name]} {
        puts "function ECO: added [$inst getName] [[$inst getMaster] getName]"
        dict incr cell_counts added
        continue
    }
    lassign [dict get $start_cells $name] location master
    if {$master ne [[$inst getMaster] getName]} {
        puts "function ECO: resized $name $master to [[$inst getMaster] getName]"
        dict incr cell_counts resized
    }
    if {$location ne [$inst getLocation]} {
        puts "function ECO: moved $name from $location to [$inst getLocation]"
        dict incr cell_counts moved
    }
}
dict for {name entry} $start_cells {
    if {![dict exists $end_cells $name]} {
        puts "function ECO: removed $name [lindex $entry 1]"
        dict incr cell_counts removed
    }
}
puts "function ECO: cells $cell_counts"

# Nets that are new, gone or whose pins changed
set changed_nets 0
set end_nets [net_pins]
dict for {name pins} $end_nets {
    if {![dict exists $start_nets $name]} {
        puts "function ECO: net added $name"
        incr changed_nets
    } elseif {[dict get $start_nets $name] ne $pins} {
        puts "function ECO: net changed $name"
        incr changed_nets
    }
}
foreach name [dict keys $start_nets] {
    if {![dict exists $end_nets $name]} {
        puts "function ECO: net removed $name"
        incr changed_nets
    }
}
puts "function ECO: nets $changed_nets added, removed or with other pins"

write_db $::env(ECO_ODB)

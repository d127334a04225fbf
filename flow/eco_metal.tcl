# METAL-ONLY ECO
# Joins spare cells of the routed database to the design's nets as the
# change list says, and routes the touched nets again. No cell is added,
# removed, moved or resized, so the base layers stay as they are.
read_db $::env(DESIGN_ODB)
set block [ord::get_db_block]

proc fail {message} {
    puts "metal ECO: ERROR $message"
    exit 1
}

# The database keeps the escapes of the netlist's bus brackets.
proc find_instance {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        fail "no instance $name"
    }
    return $inst
}

proc net_name {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return "-"
    }
    return [$net getName]
}

# CHANGE LIST
set changes {}
set registers {}
set file [open $::env(ECO_CHANGES)]
set number 0
while {[gets $file line] >= 0} {
    incr number
    set fields [regexp -inline -all {\S+} [lindex [split $line "#"] 0]]
    if {[llength $fields] == 0} {
        continue
    }
    switch -- [lindex $fields 0] {
        register {
            if {[llength $fields] != 3} {
                fail "line $number: expected register SPARE RTL_REGISTER"
            }
            lappend registers [lrange $fields 1 2]
        }
        pin {
            if {[llength $fields] != 5} {
                fail "line $number: expected pin INSTANCE PIN NET_BEFORE NET_AFTER"
            }
            lappend changes [lrange $fields 1 4]
        }
        default {
            fail "line $number: unknown record [lindex $fields 0]"
        }
    }
}
close $file

# Every pin must stand on the net that the list gives before the change.
set touched [dict create]
set new_nets {}
foreach change $changes {
    lassign $change name pin before after
    set iterm [[find_instance $name] findITerm $pin]
    if {$iterm eq "NULL"} {
        fail "$name has no pin $pin"
    }
    if {[net_name $iterm] ne $before} {
        fail "$name/$pin is on [net_name $iterm], not on $before"
    }
    foreach net_name [list $before $after] {
        if {$net_name eq "-"} {
            continue
        }
        dict set touched $net_name 1
        if {[$block findNet $net_name] eq "NULL" && [lsearch $new_nets $net_name] < 0} {
            lappend new_nets $net_name
        }
    }
}
puts "metal ECO: [llength $changes] pins, [llength $new_nets] new nets, [dict size $touched] nets touched"

# ROUTING LAYERS
# Signals stay on M2 to M7. The supply straps on M8 and M9 are not touched.
set_routing_layers -signal M2-M7 -clock M2-M7
source [file join [file dirname [info script]] grt_pre.tcl]

# CONNECTIONS
# Spare gates and their tie nets carry dont_touch, which is lifted for the
# edit alone.
global_route -start_incremental
foreach net_name $new_nets {
    odb::dbNet_create $block $net_name
}
foreach change $changes {
    lassign $change name pin before after
    set inst [find_instance $name]
    set iterm [$inst findITerm $pin]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set nets {}
    foreach net_name [list $before $after] {
        if {$net_name ne "-"} {
            set net [$block findNet $net_name]
            lappend nets $net [$net isDoNotTouch]
            $net setDoNotTouch 0
        }
    }
    if {$before ne "-"} {
        $iterm disconnect
    }
    if {$after ne "-"} {
        $iterm connect [$block findNet $after]
    }
    foreach {net net_kept} $nets {
        $net setDoNotTouch $net_kept
    }
    $inst setDoNotTouch $kept
}

# Every touched net loses its wire and is routed again.
foreach net_name [lsort [dict keys $touched]] {
    set wire [[$block findNet $net_name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts "metal ECO: routed again $net_name"
}
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC) -bottom_routing_layer M2 -top_routing_layer M7 \
    -droute_end_iter 64 -verbose 1

# CHECK
foreach change $changes {
    lassign $change name pin before after
    set iterm [[find_instance $name] findITerm $pin]
    if {[net_name $iterm] ne $after} {
        fail "$name/$pin ended on [net_name $iterm], not on $after"
    }
}
foreach pair $registers {
    puts "metal ECO: register [lindex $pair 1] is [lindex $pair 0]"
}
write_db $::env(ECO_ODB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(ECO_NETLIST)

source [file join [file dirname [info script]] read_corners.tcl]

# DESIGN
# The routed layout from the layout program's database, or from the DEF in
# the open tool, or a netlist; a netlist around the block's timing view is
# read with that view and no parasitics.
set corner $::env(VIEW_CORNER)
read_corners [list $corner]
if {[info exists ::env(VIEW_LIBERTY)]} {
    read_liberty $::env(VIEW_LIBERTY)
}
if {[info exists ::env(DESIGN_ODB)]} {
    read_db $::env(DESIGN_ODB)
} elseif {[info exists ::env(DESIGN_DEF)]} {
    source [file join [file dirname [info script]] read_layout.tcl]
    read_layout_def $::env(DESIGN_DEF)
} else {
    read_verilog $::env(DESIGN_NETLIST)
    link_design $::env(DESIGN_TOP)
}
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
}

# CONSTRAINTS
# The tree is built, so the sign-off procedure in the source constraints points
# at its reference registers. The hand-off SDC does not read the variable.
set clock_tree_built 1
read_sdc $::env(SLACK_SDC)
set_propagated_clock [all_clocks]

# WORST SLACK
# Setup at the slow corner and hold at the fast one, over the block and at
# each port, with the far end of each worst path: the endpoint of an input's,
# the startpoint of an output's.
set side [dict get {slow max fast min} $corner]
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

proc worst {paths end} {
    set found [list none -]
    foreach path $paths {
        set slack [get_property $path slack]
        if {[lindex $found 0] eq "none" || $slack < [lindex $found 0]} {
            set found [list $slack [get_full_name [get_property $path $end]]]
        }
    }
    if {[lindex $found 0] ne "none"} {
        lset found 0 [format %.3f [lindex $found 0]]
    }
    join $found \t
}

set out [open $::env(SLACK_TSV).partial w]
puts $out "worst\t$side\t[worst [find_timing_paths -path_delay $side -group_path_count 1] endpoint]"
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    puts $out "input\t$name\t[worst [find_timing_paths -from $port -path_delay $side -group_path_count 1] endpoint]"
}
foreach port [all_outputs] {
    puts $out "output\t[get_full_name $port]\t[worst [find_timing_paths -to $port -path_delay $side -group_path_count 1] startpoint]"
}
close $out
file rename -force $::env(SLACK_TSV).partial $::env(SLACK_TSV)

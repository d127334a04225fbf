# Procedures that the clock tree step, the port register ECO and the clock
# report share, on the database and the timer of one session.

# The instance that drives a net, or "" for a net driven from a port
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# REGISTERS ON PORT PATHS
# The registers that a port path starts or ends at, as a dict from instance
# name to database instance, in the order found: the endpoints of each
# input's fanout and the startpoints of each output's fanin. Ports whose names
# match the pattern skip are left out, and so are cells without a CLK pin and
# macros. Given a dict whose keys are clock net names, the first flop of a
# scan chain counts only where its clock net is one of them.
proc port_path_registers {skip {scan_in_nets ""}} {
    set block [ord::get_db_block]
    set found {}
    foreach port [concat [all_inputs] [all_outputs]] {
        set port_name [get_full_name $port]
        if {[regexp $skip $port_name]} {
            continue
        }
        if {[get_property $port direction] eq "input"} {
            set cells [get_fanout -from $port -endpoints_only -only_cells -trace_arcs enabled]
        } else {
            set cells [get_fanin -to $port -startpoints_only -only_cells -trace_arcs enabled]
        }
        foreach cell $cells {
            set inst [$block findInst [get_full_name $cell]]
            if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL" || [[$inst getMaster] isBlock]} {
                continue
            }
            if {[dict size $scan_in_nets] && [string match scan_in* $port_name]
                && ![dict exists $scan_in_nets [[[$inst findITerm CLK] getNet] getName]]} {
                continue
            }
            dict set found [get_full_name $cell] $inst
        }
    }
    return $found
}

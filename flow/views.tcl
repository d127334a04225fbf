# Timing view of one corner, and the abstract, from the routed database.
# Each corner is written in a session of its own, so that the fast view gets
# no slow-corner delays.
source [file join [file dirname [info script]] read_corners.tcl]
set corner $::env(VIEW_CORNER)
read_corners [list $corner]
read_db $::env(DESIGN_ODB)
read_spef $::env(SPEF)

set clock_tree_built 1
set timing_view 1
read_sdc constraints/svd_engine_func.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name svd_engine_$corner -corner $corner $::env(VIEW_LIB)
if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}

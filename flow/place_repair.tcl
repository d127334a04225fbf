# SETUP REPAIR AFTER PLACEMENT
# The detailed placement step does not read the flow's list of barred cells.
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] port_buffers.tcl]
estimate_parasitics -placement
repair_timing -setup -verbose
detailed_placement
estimate_parasitics -placement

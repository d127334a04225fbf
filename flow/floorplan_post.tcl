source [file join [file dirname [info script]] keepout.tcl]
source [file join [file dirname [info script]] scan_swap.tcl]

# SHIFT PATHS
# Shift runs at 10 ns and is timed in its own mode. In the layout, where
# scan_en is free, setup into SI and out to scan_out at the functional clocks
# is no requirement, and the long hops between chain regions would draw
# repairs. scan_out is held low in functional mode by a gate on scan_en. Hold
# into SI is real at any clock and stays.
set_false_path -setup -to [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == SI"]
set_false_path -setup -to [get_ports scan_out*]

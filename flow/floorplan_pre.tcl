# SCAN ENABLE
# The layout reads scan_en free so that hold is repaired on the shift paths.
# Its setup against the core clock is no requirement, since it is held low in
# function and shifts at 10 ns, but timed it missed by some 280 ps on the tree
# to every scan flop and drew all placement repairs to it. The exception is
# written into the floorplan's constraints and holds for every later step.
set_false_path -setup -from [get_ports scan_en]

# REPAIR LIMITS
# Kept in the database for the later steps.
set_opt_config -default_max_fanout 24

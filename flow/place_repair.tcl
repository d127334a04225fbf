# SETUP REPAIR AFTER PLACEMENT
# The detailed placement step does not read the flow's list of barred cells.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -verbose
detailed_placement
estimate_parasitics -placement

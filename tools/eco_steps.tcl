# Steps of the functional ECO that use the layout program's own commands

# Opens the session that records the edits to come.
proc eco_session_open {} {
    follow_edits
}

# Places the changed cells, the start's cells being fixed, and routes the
# nets whose pins changed, in detail; returns the program's dict of
# overflow, violations and timing. The program takes every filler out.
proc eco_place_route {route_args extract_args} {
    follow_edits -detailed -route_args $route_args -extract_args $extract_args
}

# Hold cells only where the margin is missed: the repair otherwise pads ends
# that meet it narrowly.
proc eco_hold_repair {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only -verbose
}

source [file join [file dirname [info script]] outline.tcl]

# TAPS
# Rows are cut round the macros with the halos of the memory row. Every row
# piece also gets a tap at both ends as its end cap.
set tap_name $::env(TAP_CELL_NAME)
tapcell -distance 25 -tapcell_master $tap_name -endcap_master $tap_name \
    -halo_width_x $halo_channel -halo_width_y $halo_south

# CHANNEL ROWS
# The channel rows are shorter than the tap spacing, and the tapper can leave
# them bare. Every cell must lie within 30 um of a tap, so each channel row
# gets a tap at both ends here unless it has one there already.
set tap_master [[ord::get_db] findMaster $tap_name]
set tap_width [$tap_master getWidth]
set band_top_dbu [expr {round($band_top * $dbu)}]
set taps {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tap_master} {
        lassign [$inst getLocation] x y
        dict set taps $x,$y 1
    }
}
set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $band_top_dbu} {
        continue
    }
    set y [$box yMin]
    foreach x [list [$box xMin] [expr {[$box xMax] - $tap_width}]] {
        if {[dict exists $taps $x,$y]} {
            continue
        }
        set inst [odb::dbInst_create $block $tap_master CHANNEL_TAP_$added]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus LOCKED
        dict set taps $x,$y 1
        incr added
    }
}
puts "channel rows: $added taps added"

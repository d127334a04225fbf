source [file join [file dirname [info script]] outline.tcl]

# KEEP-OUT
# The corner holds the chip's thermal and process monitor and its analog route
# to the top level, so it takes no cell, row, signal or power shape.
set x1 0
set y1 0
set x2 [expr {round($keepout_right * $dbu)}]
set y2 [expr {round($keepout_top * $dbu)}]

# Only the part of each row east of the keep-out stays. The first row above
# it is cut too, since its lower supply rail would run along the keep-out's edge.
set row_cut_top [expr {$y2 + round($row_height * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $row_cut_top || [$box xMin] >= $x2} {
        continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set sites [expr {([$box xMax] - $x2) / [$site getWidth]}]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site $x2 [$box yMin] $orient HORIZONTAL $sites [$site getWidth]
    }
}

odb::dbBlockage_create $block $x1 $y1 $x2 $y2

# Routing obstructions on every metal layer, the power layers included
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
    }
}
puts "keep-out: 0 0 $keepout_right $keepout_top"

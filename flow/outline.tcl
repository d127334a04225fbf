# OUTLINE
# Sizes in microns, read from the block, so that a new die size needs no edit here.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# KEEP-OUT
# South-west corner, a fifth of the die wide and a third tall, widened to
# whole sites and rows so that no piece of a row is left inside it.
set keepout_right [expr {$core_left + ceil(($die_width / 5.0 - $core_left) / $site_width) * $site_width}]
set keepout_top [expr {$core_bottom + ceil(($die_height / 3.0 - $core_bottom) / $row_height) * $row_height}]

# MEMORY ROW
# Twelve macros along the north edge of the core, as six pairs. The two macros
# of a pair face each other across a register channel, and pairs stand back to
# back. The row sits on a multiple of the M4 pitch, so that the macro pins lie
# on M4 tracks.
set macro_master_name fakeram_256x128
set macro_master [[ord::get_db] findMaster $macro_master_name]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set halo_channel $::env(MACRO_HALO_CHANNEL)
set halo_south $::env(MACRO_HALO_SOUTH)

set free_width [expr {$core_right - $core_left - 12 * $macro_width}]
if {[info exists ::env(CHANNEL_WIDTH)] && $::env(CHANNEL_WIDTH) ne ""} {
    set channel_width $::env(CHANNEL_WIDTH)
} else {
    set channel_width [expr {min(12.0, floor($free_width / 6.0 / $site_width) * $site_width)}]
}
if {$channel_width < 8.0 || $channel_width > 12.0} {
    error "register channels of $channel_width um are outside 8 to 12 um: the memory row no longer fits this die"
}

# The pairs abut, and what the channels leave of the core width goes to both
# ends in equal parts. Gaps between the pairs would be narrower than two halos
# and hold no row.
set spare_width [expr {$free_width - 6 * $channel_width}]
set pair_gap 0.0
set end_gap [expr {floor($spare_width / 2.0 * $dbu) / $dbu}]
set macro_bottom [expr {floor(($core_top - $macro_height) / 0.048) * 0.048}]

# West edge of each macro, west to east, and the span of each channel
set macro_left {}
set channels {}
set x [expr {$core_left + $end_gap}]
for {set pair 0} {$pair < 6} {incr pair} {
    set x [expr {round($x * $dbu) / double($dbu)}]
    lappend macro_left $x [expr {$x + $macro_width + $channel_width}]
    lappend channels [list [expr {$x + $macro_width}] [expr {$x + $macro_width + $channel_width}]]
    set x [expr {$x + 2 * $macro_width + $channel_width + $pair_gap}]
}

# LOGIC BAND
set band_top [expr {$macro_bottom - $halo_south}]

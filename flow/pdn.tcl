source [file join [file dirname [info script]] outline.tcl]

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails, M5 to M7 straps over the logic and the channels, and the
# chip's M8 and M9 mesh, whose M9 straps are the block's supply pins. The
# keep-out's obstructions cut every layer of it.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0

# M8 is twice as dense over the memory row, which draws about 2 W/mm2 from
# the SRAMs alone, as over the logic band. Straps there are 1.5 um wide, since
# M8 wider than 1 um needs 1 um of spacing along a run of 1.8 um or more.
set band_straps [expr {int(floor(($band_top - $core_bottom - 2.0 - 6.6) / 10.0)) + 1}]
set row_offset [expr {$macro_bottom - $core_bottom + 0.5}]
set row_straps [expr {int(floor(($core_top - $macro_bottom - 0.5 - 4.1) / 5.0)) + 1}]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0 -number_of_straps $band_straps
add_pdn_stripe -grid core -layer M8 -width 1.5 -spacing 1.0 -pitch 5.0 -offset $row_offset -number_of_straps $row_straps

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The kit's default cuts between M6 and M7 stand 34 nm apart, where its
# rules want 45: a pitch of 78 nm gives that.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# Likewise between M8 and M9, where the default array breaks the wide-metal cut rule.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID
# Over each macro the M5 to M7 straps are twice as dense as over the logic,
# and M5 takes the macro's M4 supply rails.
define_pdn_grid -name sram -macro -cells $macro_master_name -voltage_domains CORE -grid_over_boundary \
    -halo [list $halo_channel $halo_south $halo_channel 0]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 0.544 -pitch 2.7 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sram -layers {M7 M8}

read_db $::env(DESIGN_ODB)

# Tap, fill and decap cells have no logic, and the checker has no Liberty for them.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(DESIGN_NETLIST)

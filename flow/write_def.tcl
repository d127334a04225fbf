read_db $::env(DESIGN_ODB)
write_def $::env(DESIGN_DEF)

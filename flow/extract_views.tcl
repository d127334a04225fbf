# The via resistances are those of the platform's setRC.tcl, with V9 taken
# as V8, which is how sign-off extracts the layout.
source [file join [file dirname [info script]] read_layout.tcl]
read_layout_def $::env(DESIGN_DEF)

# VIAS
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(VIEW_SPEF_OUT)

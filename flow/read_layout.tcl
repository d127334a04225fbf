# The routed layout for the open tool, which can't read the layout program's
# database: the technology, cell and SRAM LEFs named in VIEW_LEFS, then the
# routed DEF in DESIGN_DEF.
proc read_layout_def {} {
    foreach lef $::env(VIEW_LEFS) {
        read_lef $lef
    }
    read_def $::env(DESIGN_DEF)
}

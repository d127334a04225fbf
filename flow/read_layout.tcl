# A DEF for the open tool, which can't read the layout program's database:
# the technology, cell and SRAM LEFs named in LAYOUT_LEFS, then the DEF.
proc read_layout_def {def_file} {
    foreach lef $::env(LAYOUT_LEFS) {
        read_lef $lef
    }
    read_def $def_file
}

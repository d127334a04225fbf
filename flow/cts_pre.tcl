# SRAM CLOCKS
# The tree builder gives macros a tree of their own, which clocked them well
# ahead of the registers. Their clock pins leave the clock net while the tree
# is built, and cts_post.tcl hangs them on the register tree.
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set iterm [$inst findITerm clk]
        lappend ::sram_clocks [list [$inst getName] [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
puts "clock tree: [llength $::sram_clocks] SRAM clock pins taken off the tree"

# CLOCK WIRES
# The tree's wire is modelled on the layers it is routed on, horizontal first
# (CLOCK_WIRE_LAYERS), in place of the platform's clock estimate.
set_wire_rc -clock -layers $::env(CLOCK_WIRE_LAYERS)

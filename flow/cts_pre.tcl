# SRAM CLOCKS
# The tree builder gives macros a tree of their own, which clocked them well
# ahead of the registers. Each macro's own clock gate leaves the clock net
# while the tree is built, and cts_post.tcl hangs it on the register tree.
# The entry is the macro, the net the gate came off, and the gate.
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set gate ""
    foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            set gate [$iterm getInst]
        }
    }
    if {$gate eq ""} {
        error "clock tree: [$inst getName] has no clock gate of its own"
    }
    set iterm [$gate findITerm CLK]
    lappend ::sram_clocks [list [$inst getName] [[$iterm getNet] getName] [$gate getName]]
    $iterm disconnect
}
puts "clock tree: [llength $::sram_clocks] SRAM clock gates taken off the tree"

# CLOCK WIRES
# The tree's wire is modelled on the layers it is routed on, horizontal first
# (CLOCK_WIRE_LAYERS), in place of the platform's clock estimate.
set_wire_rc -clock -layers $::env(CLOCK_WIRE_LAYERS)

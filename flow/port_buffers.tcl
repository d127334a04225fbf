# PORT BUFFERS
# Every signal port meets exactly one buffer of one size, which repair may
# not take out: setup repair had removed the buffer of an input port, and the
# scan stitch drives each scan_out from a gate. Clock ports keep their tree.
set block [ord::get_db_block]
set port_buffer_name BUFx4f_ASAP7_75t_R
set port_buffer_cell [lindex [get_lib_cells $port_buffer_name] 0]
set added 0
set kept 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in {core_clk cfg_clk}} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [regexp {^(BUF|HB)} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
        set buffer [[lindex $iterms 0] getInst]
        if {[[$buffer getMaster] getName] ne $port_buffer_name} {
            $buffer swapMaster [[ord::get_db] findMaster $port_buffer_name]
        }
        incr kept
    } else {
        set pin_box [[lindex [$bterm getBPins] 0] getBBox]
        set dbu [$block getDbUnitsPerMicron]
        set location [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] \
                           [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]]
        set buffer [insert_buffer -buffer_cell $port_buffer_cell -net [get_nets -of_objects [get_ports [$bterm getName]]] \
            -location $location -buffer_name "port_buffer_[regsub -all {\W} [$bterm getName] _]"]
        set buffer [$block findInst [get_full_name $buffer]]
        incr added
    }
    $buffer setDoNotTouch 1
}
puts "port buffers: $kept kept, $added added, none to be removed"

# SCAN FLOP SWAP
# Every DFFHQN becomes the SDFH of the same drive and Vt, under the same
# instance name, so that register names still pair with the RTL. SE goes to
# scan_en. SI stays open: the chains are stitched by location after the first
# global placement, and the stitcher finds its flops as the SDFH instances
# whose SI has no net.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# The release flops of the reset synchronizers have an asynchronous reset and
# no scan twin, so they stay plain and off the chains. The sampling flops
# behind them are swapped like any other.
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d+)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> drive flavour]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_$flavour]
    if {$scan_master eq "NULL"} {
        error "no scan twin SDFHx${drive}_$flavour for [$inst getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]

    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    if {$status ne "NONE" && $status ne "UNPLACED"} {
        $scan_inst setOrient $orient
        $scan_inst setLocation {*}$location
        $scan_inst setPlacementStatus $status
    }
    incr swapped
}
puts "scan swap: $swapped flops now SDFH"

read_db $::env(FAULT_IN)
set block [ord::get_db_block]

# OPEN HOLD CELL
# The first hold cell by name loses the net on its output. Clock tree cells
# with a hold cell's master are left alone, since the database refuses to
# change the nets of their dont_touch instances.
set names {}
foreach inst [$block getInsts] {
    if {[regexp {^HB} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
        lappend names [$inst getName]
    }
}
if {![llength $names]} {
    error "no hold cell in $::env(FAULT_IN)"
}
set hold [$block findInst [lindex [lsort $names] 0]]
set output [$hold findITerm Y]
puts "opened [$hold getName]/Y on [[$output getNet] getName]"
$output disconnect

# CELL WITHOUT A TIMING VIEW
# A master with a layout view and no Liberty, placed on the hold cell. It is
# ten hold cells wide, so that the area classes also miss the total by more
# than the report allows.
set template [$hold getMaster]
set master [odb::dbMaster_create [$template getLib] CHECK_FAULT_NO_TIMING]
$master setWidth [expr {10 * [$template getWidth]}]
$master setHeight [$template getHeight]
$master setType CORE
$master setFrozen
set cell [odb::dbInst_create $block $master check_fault_cell]
$cell setLocation {*}[$hold getLocation]
$cell setPlacementStatus PLACED
puts "added [$cell getName] ([$master getName])"

write_db $::env(FAULT_OUT)

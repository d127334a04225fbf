source [file join [file dirname [info script]] memory_row.tcl]
source [file join [file dirname [info script]] outline.tcl]

# FIND MACROS
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master_name} {
        lappend macros $inst
    }
}
if {[llength $macros] != 12} {
    error "found [llength $macros] instances of $macro_master_name, expected 12"
}

# PLACE
set slot 0
foreach {name pattern} $memory_row {
    set found {}
    foreach inst $macros {
        if {[regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "slot $name: [llength $found] macros match $pattern"
    }
    set inst [lindex $found 0]
    set orient [expr {$slot % 2 == 0 ? "MY" : "R0"}]
    place_macro -macro_name [$inst getName] -location [list [lindex $macro_left $slot] $macro_bottom] \
        -orientation $orient -exact
    puts "memory row: $name [$inst getName] $orient at [lindex $macro_left $slot] $macro_bottom"
    incr slot
}

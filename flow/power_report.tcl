set started [clock seconds]
proc elapsed {step} {
    puts [format "power report: %s at %d s" $step [expr {[clock seconds] - $::started}]]
}

foreach name {POWER_ODB POWER_SPEF POWER_SDC POWER_ACTIVITY} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        puts "Error: $name names no readable file"
        exit 1
    }
}
set out $::env(POWER_OUT)
file mkdir $out

# TYPICAL CORNER
# The platform's TT lists for all three Vt, read as flow/read_corners.tcl
# reads the slow and fast ones, and the SRAM's only view.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_TT_nldm_211120.lib.gz INVBUF_%s_TT_nldm_220122.lib.gz OA_%s_TT_nldm_211120.lib.gz
                   SIMPLE_%s_TT_nldm_211120.lib.gz SEQ_%s_TT_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
    }
}
read_liberty $lib_dir/fakeram_256x128.lib

# LAYOUT AND PARASITICS
read_db $::env(POWER_ODB)
read_spef $::env(POWER_SPEF)

# CONSTRAINTS
# clock_tree_built stays unset. The port budgets would otherwise time every
# register for its mean clock arrival, and power does not depend on them.
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
elapsed "layout, parasitics and constraints read"

# PIN ACTIVITY
# Each line gives the toggles per second and the duty of one pin or port,
# named with dots for the hierarchy and before the pin, and with Tcl escapes
# for brackets and dollars.
set activity_file [open $::env(POWER_ACTIVITY)]
set activity [dict create]
while {[gets $activity_file line] >= 0} {
    if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name rate duty]} {
        dict set activity [subst -nocommands -novariables $name] [list $rate $duty]
    }
}
close $activity_file
if {[dict size $activity] == 0} {
    puts "Error: no pin activity in $::env(POWER_ACTIVITY)"
    exit 1
}

# set_power_activity counts transitions per period of -clock, and the
# library time unit is 1 ps. Pins with equal figures are set together.
set period [expr {[get_property [get_clocks core_clk] period] * 1e-12}]
set groups [dict create]
set missing 0
foreach pin [get_pins -hierarchical *] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[dict exists $activity $name]} {
        dict lappend groups [dict get $activity $name] $pin
    } elseif {[get_property $pin direction] ne "internal"} {
        incr missing
    }
}
dict for {figures pins} $groups {
    lassign $figures rate duty
    set_power_activity -pins $pins -activity [expr {$rate * $period}] -duty $duty -clock core_clk
}
set ports 0
foreach port [get_ports *] {
    set name [string map {\\ {} / .} [get_full_name $port]]
    if {[dict exists $activity $name]} {
        lassign [dict get $activity $name] rate duty
        set_power_activity -input_ports $port -activity [expr {$rate * $period}] -duty $duty -clock core_clk
        incr ports
    }
}
elapsed "[dict size $activity] activities read, set on $ports ports, $missing pins without"

# The timer gives the pins of a free-running clock tree the clock's own
# activity in place of the one set, so the origins are logged.
set origins [dict create]
dict for {figures pins} $groups {
    foreach pin $pins {
        dict incr origins [lindex [get_property $pin activity] 2]
    }
}
dict for {origin count} $origins {
    puts "power report: activity from $origin on $count pins"
}

# REPORTS
report_power -digits 6 > $out/report_power.txt
report_power -digits 6 -format json > $out/report_power.json

set table [open $out/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [get_cells *] {
    set name [string map {\\ {}} [get_full_name $inst]]
    puts $table [join [list $name [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table
elapsed "power reports written"

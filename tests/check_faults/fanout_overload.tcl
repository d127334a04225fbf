set extra_loads 30
read_db $::env(FAULT_IN)
set block [ord::get_db_block]

# REGISTER
set register NULL
foreach inst [$block getInsts] {
    if {[string first "u_core.u_lane0.operand_p0\[0\]\$" [string map {\\ {}} [$inst getName]]] == 0} {
        set register $inst
    }
}
if {$register eq "NULL"} {
    error "no register u_core.u_lane0.operand_p0\[0\] in $::env(FAULT_IN)"
}
set net NULL
foreach iterm [$register getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getSigType] eq "SIGNAL"} {
        set net [$iterm getNet]
    }
}

# EXTRA LOADS
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
for {set index 0} {$index < $extra_loads} {incr index} {
    set inst [odb::dbInst_create $block $buffer check_fault_load_$index]
    [$inst findITerm A] connect $net
}
puts "added $extra_loads loads to [$net getName], driven by [$register getName]"
write_db $::env(FAULT_OUT)

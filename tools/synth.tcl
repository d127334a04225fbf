set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT_DIR)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
file mkdir $out_dir

# LIBRARIES
# LVT is read first: it sets the units and the base Vt. The SRAM macro comes last.
foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                   SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
    }
}
read_liberty $lib_dir/fakeram_256x128.lib

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x128.lef
flow_source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# CELLS
# DFFHQx4 is the only rising flop with a Q pin and it has no scan twin, so
# flops must come out as DFFHQN, which the layout swaps for SDFH. Flops are
# LVT only. Scan flops and clock gates come from that swap and the RTL alone.
# The estimate rates the RVT full adder far faster than it is at the slow
# input slews of a placed multiplier tree, so that cell is barred too.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDF* ICG* DFFL* DH* DLL* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL
              FAx1_ASAP7_75t_R}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port
set_thread_count $::env(SYNTH_THREADS)

# DESIGN
read_rtl -top $top -ignore_assertions {*}$::env(SYNTH_FILES)

# REGISTERS
# Keep every register of the source under its own name and polarity, also
# constant and equal ones, so that the sign-off RTL check and the
# equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
# The functional mode, with the signoff helper for the port budgets.
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# MARGIN AND LAYOUT ESTIMATE
# Synthesis aims SYNTH_MARGIN inside the 21 ps uncertainty of the core clock,
# since placed paths come out longer than the estimate. The clock tree stays
# out of the estimate, because placement times ideal clocks and the port
# budgets follow the mean clock arrival. With the tree in, the outputs behind
# the reset register missed by far and the whole clock was relaxed (FLOW-042).
set_clock_uncertainty -setup [expr {21 + $::env(SYNTH_MARGIN)}] [get_clocks core_clk]
set_layout_estimate -figures {latency 0 hand_over 0 leak_price 0.2}

# BUILD
set options {}
if {[info exists ::env(SYNTH_STAGES)] && $::env(SYNTH_STAGES) ne ""} {
    lappend options -stages $::env(SYNTH_STAGES)
}

# A change of the source draws the cells anew, far from the change too: the
# RTL of release 1.2 gave 2,171 more cells than release 1.1's, almost all in
# the datapath units that it left alone. The operators are therefore built as
# the synthesis of release 1.1 built them, wherever they are unchanged.
if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
    lappend options -like $::env(SYNTH_LIKE)
}
synthesize -effort $::env(SYNTH_EFFORT) {*}$options

# RESULTS
# The reports time the netlist against the real constraints.
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
write_netlist $out_dir/$top.v
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_estimate > $out_dir/synth_estimate.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_register_record $out_dir/synth_registers.tsv
report_choices > $out_dir/synth_choices.txt

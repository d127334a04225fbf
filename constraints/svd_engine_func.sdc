# CLOCKS
create_clock -name core_clk -period 709 [get_ports core_clk]
create_clock -name cfg_clk -period 2000 [get_ports cfg_clk]

# MODE
# Functional mode holds scan_en low so that no shift path is timed here. The
# layout flow reads this file with flow_scan_free set, leaving scan_en free so
# that shift paths also get hold repair at the functional clocks.
if {![info exists flow_scan_free]} {
    set_case_analysis 0 [get_ports scan_en]
}

source [file join [file dirname [info script]] svd_engine_common.sdc]

# CLOCK CROSSINGS
# core_clk and cfg_clk are asynchronous. Every crossing goes through a
# synchronizer or a handshake whose data is held stable, so the data path is
# bounded to one core_clk period and hold is not checked across the clocks.
set_max_delay 709 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_max_delay 709 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# Hold between asynchronous clocks has no meaning, and the setup bound above stays.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# load stream
set load_in [get_ports {load_valid load_data[*] load_last}]
set_input_delay {*}$core_outside -max 285 $load_in
set_input_delay {*}$core_outside -min 0 $load_in
set_output_delay {*}$core_outside -max 285 [get_ports load_ready]
set_output_delay {*}$core_outside -min 0 [get_ports load_ready]

# unload stream and done
set unload_out [get_ports {unload_valid unload_data[*] unload_last done}]
set unload_in [get_ports unload_ready]
set_input_delay {*}$core_outside -max 355 $unload_in
set_input_delay {*}$core_outside -min 0 $unload_in
set_output_delay {*}$core_outside -max 355 $unload_out
set_output_delay {*}$core_outside -min 0 $unload_out

# register port
set cfg_in [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set cfg_out [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$cfg_outside -max 1000 $cfg_in
set_input_delay {*}$cfg_outside -min 0 $cfg_in
set_output_delay {*}$cfg_outside -max 1000 $cfg_out
set_output_delay {*}$cfg_outside -min 0 $cfg_out

# scan ports
# Each scan port is timed on the clock of the chain flops next to it, at 30%
# of that clock's period. The layout's scan stitch puts every cfg_clk flop at
# the start of chain 11, so scan_in[11] feeds cfg_clk flops and every other
# scan_in feeds core_clk flops. Every chain, chain 11 too behind its lockup
# latch, ends on a core_clk flop, so every scan_out is on core_clk. scan_en
# goes to both domains and is on core_clk: its paths into cfg_clk flops keep
# the crossing bound under CLOCK CROSSINGS above.
set cfg_chain 11
set core_scan_names {scan_en}
for {set chain 0} {$chain < 16} {incr chain} {
    if {$chain != $cfg_chain} {
        lappend core_scan_names "scan_in\[$chain\]"
    }
}
set core_scan_in [get_ports $core_scan_names]
set cfg_scan_in [get_ports "scan_in\[$cfg_chain\]"]
set scan_out_ports [get_ports {scan_out[*]}]
set_input_delay {*}$core_outside -max [expr {0.3 * 709}] $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_input_delay {*}$cfg_outside -max [expr {0.3 * 2000}] $cfg_scan_in
set_input_delay {*}$cfg_outside -min 0 $cfg_scan_in
set_output_delay {*}$core_outside -max [expr {0.3 * 709}] $scan_out_ports
set_output_delay {*}$core_outside -min 0 $scan_out_ports

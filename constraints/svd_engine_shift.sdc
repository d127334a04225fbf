# CLOCKS
# The tester drives core_clk and cfg_clk from one shift clock with their
# rising edges together, so the two clocks are timed as one synchronous pair
# and chain 11 gets setup and hold from its cfg_clk flops through
# scan_lockup_11 to its core_clk flops.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

# MODE
# Shift mode holds scan_en high, so every scan flop takes SI and every clock
# gate is forced open.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] svd_engine_common.sdc]

# FUNCTIONAL CROSSINGS
# scan_en selects SI at every scan flop in this mode, so no D pin takes data.
# Paths between the clocks into D pins are the functional crossings, and they
# keep the bound of functional mode: one core_clk period and no hold check.
set core_data [get_pins -of_objects [all_registers -cells -clock core_clk] -filter "lib_pin_name == D"]
set cfg_data [get_pins -of_objects [all_registers -cells -clock cfg_clk] -filter "lib_pin_name == D"]
set_max_delay 709 -ignore_clock_latency -from [get_clocks cfg_clk] -to $core_data
set_max_delay 709 -ignore_clock_latency -from [get_clocks core_clk] -to $cfg_data
# Hold on the functional crossings has no meaning in shift, as in functional mode.
set_false_path -hold -from [get_clocks cfg_clk] -to $core_data
set_false_path -hold -from [get_clocks core_clk] -to $cfg_data

# PORT BUDGETS
# Every port gets 30% of the 10 ns shift period.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]
set port_delay [expr {0.3 * 10000}]

# core_clk ports
set core_in [get_ports {load_valid load_data[*] load_last unload_ready}]
set core_out [get_ports {load_ready unload_valid unload_data[*] unload_last done}]
set_input_delay {*}$core_outside -max $port_delay $core_in
set_input_delay {*}$core_outside -min 0 $core_in
set_output_delay {*}$core_outside -max $port_delay $core_out
set_output_delay {*}$core_outside -min 0 $core_out

# cfg_clk ports
set cfg_in [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set cfg_out [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$cfg_outside -max $port_delay $cfg_in
set_input_delay {*}$cfg_outside -min 0 $cfg_in
set_output_delay {*}$cfg_outside -max $port_delay $cfg_out
set_output_delay {*}$cfg_outside -min 0 $cfg_out

# scan ports
# As in functional mode: scan_in[11] feeds the cfg_clk flops at the start of
# its chain, every other scan port is on core_clk.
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
set_input_delay {*}$core_outside -max $port_delay $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_input_delay {*}$cfg_outside -max $port_delay $cfg_scan_in
set_input_delay {*}$cfg_outside -min 0 $cfg_scan_in
set_output_delay {*}$core_outside -max $port_delay $scan_out_ports
set_output_delay {*}$core_outside -min 0 $scan_out_ports

# UNCERTAINTY
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# BOUNDARY
# The block's timing views are written without the driving cell, which the
# view writer would add to every arc, so that the chip adds its own drivers.
if {![info exists timing_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they get twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ASYNCHRONOUS RESETS
# Both resets are asserted asynchronously and released through a reset
# synchronizer in their own domain, so the path from the pin is bounded like a
# crossing and has no hold check.
set reset_ports [get_ports {core_rst_n cfg_rst_n}]
set_max_delay 709 -ignore_clock_latency -from $reset_ports
# An asynchronous pin has no hold check, and the bound above stays.
set_false_path -hold -from $reset_ports

# Baroque-IQ block ports and margins

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Payload SRAM
# The SRAM model has a typical view only, so its delays take 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

# Outside drivers and loads
# Leave the drivers out where the layout writes the block's timing views (timing_view set),
# because a view would otherwise count the clock port's driver into every arc.
if {![info exists timing_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $core_clock]

# Dispatch
set dispatch_inputs [get_ports -filter "direction == input" disp_*]
set_input_delay {*}$outside -max 450 $dispatch_inputs
set_input_delay {*}$outside -min 0 $dispatch_inputs
set_output_delay {*}$outside -max 450 [get_ports disp_ready]
set_output_delay {*}$outside -min 0 [get_ports disp_ready]

# Load pipes
set_input_delay {*}$outside -max 680 [get_ports lp_*]
set_input_delay {*}$outside -min 0 [get_ports lp_*]

# Issue and release
set_output_delay {*}$outside -max 625 [get_ports {iss_* rel_*}]
set_output_delay {*}$outside -min 0 [get_ports {iss_* rel_*}]

# Asynchronous resets
# rst_n and presetn reach only their own two-flop synchronisers, so each is bounded to one
# core period and its hold is not checked.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

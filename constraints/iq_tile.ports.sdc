# Issue tile ports and margins

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Outside drivers and loads
# Leave the drivers out where the layout writes the tile's timing views (timing_view set),
# because a view would otherwise count the clock port's driver into every arc.
if {![info exists timing_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Spine inputs
# Every one of these ports ends at a tile input register near the south edge, and every
# spine source is a register (or the wakeup register of another tile), so the tile keeps
# 250 ps of the core period from the pin to the flop.
set spine_inputs [get_ports {in_* clr_* wake_in_* miss_* fill_*}]
set_input_delay {*}$outside -max [expr {$spine_offset + 1000}] $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs

# Reset and load pipe
# rst comes from a spine register beside the column and fans out to every flop, so the tile
# takes 850 ps of the period for its tree. load_pipe is tied at the top.
set reset_inputs [get_ports {rst load_pipe}]
set_input_delay {*}$outside -max [expr {$spine_offset + 400}] $reset_inputs
set_input_delay {*}$outside -min 0 $reset_inputs

# Column outputs
# Every output leaves a tile register. These end at spine registers of the tile's own column
# or, through an OR over the tiles, at the drain monitor, so the tile keeps 500 ps of the
# period from the clock pin of the register to the port.
set column_outputs [get_ports {iss_* wake_out_valid wake_out_tag[*] free_* credit_valid idle}]
set_output_delay {*}$outside -max [expr {$spine_offset + 750}] $column_outputs
set_output_delay {*}$outside -min 0 $column_outputs

# Wakeup masks
# The mask and own bit cross the spine unregistered into the wakeup input registers of every
# other tile, so each tile keeps only 250 ps at either end of that path.
set mask_outputs [get_ports {wake_out_mask[*] wake_out_own}]
set_output_delay {*}$outside -max [expr {$spine_offset + 1000}] $mask_outputs
set_output_delay {*}$outside -min 0 $mask_outputs

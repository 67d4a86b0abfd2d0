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

# Clock root of a scan chain
# Follow scan_out back through buffers to the cell that ends the chain, a flop or a tile, and
# its clock pin up through buffers, inverters and clock gates to the pin that roots it, as the
# stitching groups chains. An empty result means that the port has no chain yet and is undriven
# or tied.
proc scan_chain_root {bit} {
    set net [get_nets -quiet "scan_out\[$bit\]"]
    set cell {}
    while {[llength $net] == 1} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            break
        }
        set cell [get_cells -of_objects $driver]
        if {![regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
            break
        }
        set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
        set cell {}
    }
    if {[llength $cell] != 1 || [string match TIE* [get_property $cell ref_name]]} {
        return {}
    }

    # Find the clock pin of the last cell
    set clock_pin {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] in {CLK clk}} {
            set clock_pin $pin
        }
    }
    if {[llength $clock_pin] != 1} {
        error "scan_out\[$bit\] ends at [get_full_name $cell], which has no clock pin"
    }

    # Climb the clock tree
    set net [get_nets -of_objects $clock_pin]
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            return [get_full_name $net]
        }
        set gate [get_cells -of_objects $driver]
        set master [get_property $gate ref_name]
        set input {}
        foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
            set name [get_property $pin lib_pin_name]
            if {([regexp {^(BUF|INV|HB|CKINV)} $master] && $name eq "A") || ([regexp {^ICG} $master] && $name eq "CLK")} {
                set input $pin
            }
        }
        if {[llength $input] != 1} {
            return [get_full_name $driver]
        }
        set net [get_nets -of_objects $input]
    }
    error "the clock of scan_out\[$bit\] does not reach a root"
}

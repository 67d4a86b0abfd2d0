# Baroque-IQ block, scan shift mode

# Scan clock
create_clock -name scan_clk -period 2000 [get_ports scan_clk]

# Shift phases
# Phase k is scan_clk passed by the ring's bit k, so it rises at scan_clk edge 2k+1, falls at
# edge 2k+2 and rises again five scan_clk periods later. Each phase is created on the output
# of the clock multiplexer that feeds its tile pair or the spine.
create_generated_clock -name shift_ph0 -source [get_ports scan_clk] -master_clock scan_clk -edges {1 2 11} [get_pins u_clock_mux_pair0.u_cell/Y]
create_generated_clock -name shift_ph1 -source [get_ports scan_clk] -master_clock scan_clk -edges {3 4 13} [get_pins u_clock_mux_pair1.u_cell/Y]
create_generated_clock -name shift_ph2 -source [get_ports scan_clk] -master_clock scan_clk -edges {5 6 15} [get_pins u_clock_mux_pair2.u_cell/Y]
create_generated_clock -name shift_ph3 -source [get_ports scan_clk] -master_clock scan_clk -edges {7 8 17} [get_pins u_clock_mux_pair3.u_cell/Y]
create_generated_clock -name shift_ph4 -source [get_ports scan_clk] -master_clock scan_clk -edges {9 10 19} [get_pins u_clock_mux_spine.u_cell/Y]

# The APB domain takes phase 4 through its own multiplexer, which gets a clock of its own name.
create_generated_clock -name shift_ph4_apb -source [get_ports scan_clk] -master_clock scan_clk -edges {9 10 19} [get_pins u_clock_mux_apb.u_cell/Y]

# Clock margins
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Test controls
# Hold test_mode high, because it stays high through the whole scan test.
set_case_analysis 1 [get_ports test_mode]

# Hold the five shift multiplexers on their phase input at the select pins of the AND-OR
# cell, because scan_en is timed in this mode and would otherwise switch them.
set_case_analysis 1 [get_pins u_clock_mux_pair0.u_cell/B2]
set_case_analysis 0 [get_pins u_clock_mux_pair0.u_cell/A2]
set_case_analysis 1 [get_pins u_clock_mux_pair1.u_cell/B2]
set_case_analysis 0 [get_pins u_clock_mux_pair1.u_cell/A2]
set_case_analysis 1 [get_pins u_clock_mux_pair2.u_cell/B2]
set_case_analysis 0 [get_pins u_clock_mux_pair2.u_cell/A2]
set_case_analysis 1 [get_pins u_clock_mux_pair3.u_cell/B2]
set_case_analysis 0 [get_pins u_clock_mux_pair3.u_cell/A2]
set_case_analysis 1 [get_pins u_clock_mux_spine.u_cell/B2]
set_case_analysis 0 [get_pins u_clock_mux_spine.u_cell/A2]

# Core interfaces
set core_clock shift_ph4
source constraints/baroque_iq.ports.sdc

# APB port
set apb_outside [at_mean_arrival shift_ph4_apb]
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Scan enable
# scan_en changes only while every clock is stopped. It is held to 300 ps against phase 4, so
# that the enable tree reaches every tile within the 2 ns between neighbouring phases.
set_input_delay {*}$outside -max 300 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# Sort scan ports by phase
# Each chain takes the phase clock created on the root of its clock, so the APB domain's chain
# is timed against shift_ph4_apb. A port whose chain is not stitched yet carries no path.
foreach clock [get_clocks shift_ph*] {
    foreach source [get_property $clock sources] {
        set root_clock([get_full_name $source]) [get_property $clock name]
    }
}
set chains [llength [get_ports {scan_in[*]}]]
for {set bit 0} {$bit < $chains} {incr bit} {
    set root [scan_chain_root $bit]
    if {$root eq ""} {
        continue
    }
    if {![info exists root_clock($root)]} {
        error "scan_out\[$bit\] is clocked from $root, which roots no shift phase"
    }
    lappend scan_inputs($root_clock($root)) "scan_in\[$bit\]"
    lappend scan_outputs($root_clock($root)) "scan_out\[$bit\]"
}

# Scan data
foreach clock [array names scan_inputs] {
    set phase_outside [at_mean_arrival $clock]
    set_input_delay {*}$phase_outside -max 4000 [get_ports $scan_inputs($clock)]
    set_input_delay {*}$phase_outside -min 0 [get_ports $scan_inputs($clock)]
    set_output_delay {*}$phase_outside -max 4000 [get_ports $scan_outputs($clock)]
    set_output_delay {*}$phase_outside -min 0 [get_ports $scan_outputs($clock)]
}

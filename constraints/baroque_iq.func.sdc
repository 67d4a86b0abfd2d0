# Baroque-IQ block, functional mode

# Core clock
create_clock -name clk -period 1250 [get_ports clk]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]

# Scan clock
create_clock -name scan_clk -period 2000 [get_ports scan_clk]

# Clock margins
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Test controls
# Tie both test controls low, so that the tile pairs and the spine run on clk and the APB
# domain on pclk, while scan_clk turns only the phase ring.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Core interfaces
set core_clock clk
source constraints/baroque_iq.ports.sdc

# APB port
set apb_outside [at_mean_arrival pclk]
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Scan data
# The chain of the APB domain runs on pclk in this mode, so its scan port pair is timed against
# pclk. Against clk, whose tree is 180 ps longer, the router's hold repair delayed its scan_out
# by 600 ps, which capture mode then missed. The chain is found by the root of its clock, the
# APB domain's multiplexer.
set apb_root [get_full_name [get_pins u_clock_mux_apb.u_cell/Y]]
set chains [llength [get_ports {scan_out[*]}]]
for {set bit 0} {$bit < $chains} {incr bit} {
    set domain_outside $outside
    if {[scan_chain_root $bit] eq $apb_root} {
        set domain_outside $apb_outside
    }
    set_input_delay {*}$domain_outside -max 450 [get_ports "scan_in\[$bit\]"]
    set_input_delay {*}$domain_outside -min 0 [get_ports "scan_in\[$bit\]"]
    set_output_delay {*}$domain_outside -max 625 [get_ports "scan_out\[$bit\]"]
    set_output_delay {*}$domain_outside -min 0 [get_ports "scan_out\[$bit\]"]
}

# Core and APB crossings
# clk and pclk meet only at the APB handshake. The request, the command words that it holds
# still, the acknowledge, its answer words and the core reset state each reach the other
# clock through a two-flop synchroniser or behind one, so each such path is bounded to one
# core period and its hold is not checked.
set apb_crossing [get_cells {u_apb_regs.request_q* u_apb_regs.command_*}]
set core_crossing [get_cells {u_apb_regs.ack_q* u_apb_regs.ack_data_q* u_apb_regs.ack_error_q* u_reset_sync_core.u_sync.stage2_q* core_reset_delayed_q*}]
set_max_delay 1250 -ignore_clock_latency -from $apb_crossing -to [get_clocks clk]
set_max_delay 1250 -ignore_clock_latency -from $core_crossing -to [get_clocks pclk]
set_false_path -hold -from $apb_crossing -to [get_clocks clk]
set_false_path -hold -from $core_crossing -to [get_clocks pclk]

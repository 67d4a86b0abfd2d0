# Baroque-IQ block, scan capture mode

# Core clock
create_clock -name clk -period 1250 [get_ports clk]

# Scan clock
create_clock -name scan_clk -period 2000 [get_ports scan_clk]

# Clock margins
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Test controls
# Hold test_mode high and scan_en low, so that every flop, the APB domain's too, captures
# on clk, while scan_clk turns only the phase ring.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Core interfaces
set core_clock clk
source constraints/baroque_iq.ports.sdc

# APB port
# The APB domain runs on clk here, so the port takes the dispatch and issue budgets.
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$outside -max 450 $apb_inputs
set_input_delay {*}$outside -min 0 $apb_inputs
set_output_delay {*}$outside -max 625 $apb_outputs
set_output_delay {*}$outside -min 0 $apb_outputs

# Scan data
set_input_delay {*}$outside -max 450 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 625 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

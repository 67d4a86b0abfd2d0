# Issue tile, scan shift mode

# Tile pair phase
# The pair's shift phase reaches clk as a 10 ns clock that is high for 1 ns.
create_clock -name clk -period 10000 -waveform {0 1000} [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Spine interface
# The spine registers run on phase 4, which rises 2 ns before pair 0 captures and 2 ns after
# pair 3 launches, so every spine budget moves out by 8 ns against the pair's own phase.
set spine_offset 8000
source constraints/iq_tile.ports.sdc

# Scan enable
# The tile keeps 1 ns of the shift period for its scan enable tree.
set_input_delay {*}$outside -max 9000 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# Scan data
# The tester takes 4 ns of the shift period at the block pins and the top 1 ns on the way,
# which leaves the tile 5 ns.
set_input_delay {*}$outside -max 5000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

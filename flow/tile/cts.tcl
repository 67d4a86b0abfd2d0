# Tile clock tree

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/closing.tcl
source $flow_dir/tile/settings.tcl
source $flow_dir/tile/closure_settings.tcl
source $flow_dir/report.tcl

# Load the placement at both corners
read_corner_views {slow fast}
read_db $build_dir/place.odb
set_dont_use $dont_use_cells
read_sdc $sdc
set_wire_values
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Buffer the ports that meet logic directly
# Most inputs end at a register or at the AND gate that synthesis keeps ahead of a valid
# register, and sign-off wants a buffer at each port, so they get one before timing repair.
foreach bterm [unbuffered_ports] {
  set port [get_ports [$bterm getName]]
  if {[$bterm getIoType] eq "INPUT"} {
    insert_buffer -buffer_cell $port_buffer -net [get_nets -of_objects $port] \
      -buffer_name port_buffer -net_name port_buffer
  } else {
    insert_buffer -buffer_cell $port_buffer -load_pins $port -buffer_name port_buffer -net_name port_buffer
  }
}
puts "ports: [llength [unbuffered_ports]] meet logic directly"

# Build the tree on clk
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_slew $clock_max_slew
report_cts

# Time the ports against the mean clock arrival of the built tree
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Rebuild the scan enable tree if placement chained it
# Placement's repair buffers scan_en for slew alone, as a chain (ten deep, 1.3 ns at SS), which
# breaks the 1 ns that shift mode leaves the tile. A grid tree replaces it.
rebuild_scan_enable_tree $scan_enable_depth $scan_enable_leaf_bins $scan_enable_leaf_fanout $scan_enable_leaf_cell \
  $scan_enable_branch_bins $scan_enable_branch_fanout $scan_enable_branch_cell $scan_enable_root_cell $shift_sdc $sdc

# Repair setup and hold at both corners
estimate_parasitics -placement
repair_design
repair_timing -setup -hold -skip_pin_swap -setup_margin $setup_margin -hold_margin $hold_margin

# Legalise and connect the new cells
detailed_placement
optimize_mirroring
check_placement
global_connect

# Report timing behind the tree
set report_dir $build_dir/reports
file mkdir $report_dir
estimate_parasitics -placement
report_placed_utilization
puts [join [timing_summary func {slow fast}] \n]
report_clock_skew
report_clock_latency
report_worst_paths 5
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $report_dir/cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $report_dir/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_electrical.rpt

save_stage $build_dir cts

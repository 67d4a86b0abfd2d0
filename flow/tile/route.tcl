# Tile routing

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/closing.tcl
source $flow_dir/tile/settings.tcl
source $flow_dir/tile/closure_settings.tcl

# Load the clock tree at both corners
read_corner_views {slow fast}
read_db $build_dir/cts.odb
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_wire_values
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set report_dir $build_dir/reports
file mkdir $report_dir

# Route globally
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
clear_overflow
global_route -verbose
puts "global route overflow: [count_overflow] gcell edges"

# Repair timing on the global routes
estimate_parasitics -global_routing
puts [join [timing_summary func {slow fast}] \n]
global_route -start_incremental
repair_design
repair_timing -setup -hold -skip_pin_swap -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement
global_connect
clear_overflow
global_route -end_incremental -congestion_report_file $report_dir/route_congestion.rpt
set overflow [count_overflow]
puts "global route overflow: $overflow gcell edges after repair"
if {$overflow > 0} {
  error "global routing left $overflow gcell edges over capacity, see $report_dir/route_congestion.rpt"
}
estimate_parasitics -global_routing
puts [join [timing_summary func {slow fast}] \n]

# Check antennas on the global routes
check_antennas -report_file $report_dir/route_antenna.rpt

# Route in detail
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1

# Fill the rows and connect the fill
filler_placement $fill_cells
global_connect
check_placement

# Count what the router's checker finds with the fill in place
drt::check_drc -output_file $report_dir/route_check.rpt
set check_report [open $report_dir/route_check.rpt]
set violations [regexp -all -line {^violation type:} [read $check_report]]
close $check_report
puts "router violations: $violations"

save_stage $build_dir route

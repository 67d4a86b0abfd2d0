# Tile detailed placement

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/tile/settings.tcl
source $flow_dir/report.tcl

# Load the stitched placement
read_views {} {}
read_db $build_dir/global_place.odb
set_dont_use $dont_use_cells
read_sdc $sdc
set_wire_values
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Repair slew, load and fanout, the scan enable tree among them
estimate_parasitics -placement
repair_design
if {$repair_timing_at_place} {
  repair_timing -setup -skip_pin_swap
}

# Legalise and connect the supplies of the new cells
detailed_placement
optimize_mirroring
check_placement
global_connect

# Report placed timing at the slow corner
set report_dir $build_dir/reports
file mkdir $report_dir
estimate_parasitics -placement
report_placed_utilization
report_worst_slack -max
report_tns
report_worst_paths 10
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $report_dir/place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.rpt

save_stage $build_dir place

# Estimate congestion by a global route that is not kept
global_route -allow_congestion -verbose -congestion_report_file $report_dir/place_congestion.rpt

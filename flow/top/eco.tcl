# Block ECO on the routed database

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/closing.tcl
source $flow_dir/top/settings.tcl
source $flow_dir/top/closure_settings.tcl
source $flow_dir/top/closing.tcl

# Load the routed block after its shift ECO at both corners, tiles included
read_block_views
read_db $build_dir/shift_eco.odb
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_wire_values
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set report_dir $build_dir/reports
file mkdir $report_dir

# Extract the routed wires and list what breaks a limit
extract_routed $build_dir/route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/route.spef
}
report_block_timing
puts "eco: [electrical_violations $report_dir/eco_before.rpt] slew, capacitance and fanout violations on the extracted wires"

# Buffer the nets over the ECO's limit, which sits below the cells' own, and extract again
set_max_transition $eco_slew_limit [current_design]
set late [electrical_violations $report_dir/eco_late.rpt]
puts "eco: $late pins over $eco_slew_limit ps"
if {$late > 0} {
  puts "eco: [eco_slew_round $eco_slew_limit $slew_buffer $fill_cells $report_dir] buffers added"
  set antenna_nets [check_antennas -report_file $report_dir/eco_antenna.rpt]
  puts "antenna: $antenna_nets nets over the ratio after the ECO"
  drt::check_drc -output_file $report_dir/eco_check.rpt
  set check_report [open $report_dir/eco_check.rpt]
  set violations [regexp -all -line {^violation type:} [read $check_report]]
  close $check_report
  puts "router violations: $violations"
  extract_routed $build_dir/eco.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/eco.spef
  }
  report_block_timing
  puts "eco: [electrical_violations $report_dir/eco_after.rpt] pins over $eco_slew_limit ps after the ECO"
}

save_stage $build_dir final

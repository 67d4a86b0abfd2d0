# Tile ECO on the routed database

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/closing.tcl
source $flow_dir/tile/settings.tcl
source $flow_dir/tile/closure_settings.tcl

# Load the routed tile at both corners
read_corner_views {slow fast}
read_db $build_dir/route.odb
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
puts [join [timing_summary func {slow fast}] \n]
puts "eco: [electrical_violations $report_dir/eco_before.rpt] slew, capacitance and fanout violations on the extracted wires"

# Buffer the nets over the ECO's limit in each mode, which sits below the cells' own, and extract again
# The functional constraints hold scan_en constant, so the scan enable tree is judged in shift alone.
# read_sdc adds to the constraints in force, so that case analysis is lifted by hand, and the wires
# are read again because loads set after them are timed wrongly.
set spef $build_dir/route.spef
foreach mode {func shift} {
  if {$mode eq "shift"} {
    read_sdc $shift_sdc
    unset_case_analysis [get_ports scan_en]
    set_propagated_clock [all_clocks]
    foreach corner {slow fast} {
      read_spef -corner $corner $spef
    }
  }
  set_max_transition $eco_slew_limit [current_design]
  set late [electrical_violations $report_dir/eco_late_$mode.rpt]
  puts "eco: $late pins over $eco_slew_limit ps in $mode"
  if {$late == 0} {
    continue
  }
  puts "eco: [eco_slew_round $eco_slew_limit $slew_buffer $fill_cells $report_dir] buffers added in $mode"
  set antenna_nets [check_antennas -report_file $report_dir/eco_antenna_$mode.rpt]
  puts "antenna: $antenna_nets nets over the ratio after the ECO"
  drt::check_drc -output_file $report_dir/eco_check_$mode.rpt
  set check_report [open $report_dir/eco_check_$mode.rpt]
  set violations [regexp -all -line {^violation type:} [read $check_report]]
  close $check_report
  puts "router violations: $violations"
  set spef $build_dir/eco_$mode.spef
  extract_routed $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  puts [join [timing_summary $mode {slow fast}] \n]
  puts "eco: [electrical_violations $report_dir/eco_after_$mode.rpt] pins over $eco_slew_limit ps after the ECO in $mode"
}

save_stage $build_dir final

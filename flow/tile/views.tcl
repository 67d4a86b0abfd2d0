# Tile abstract and timing views

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/closing.tcl
source $flow_dir/tile/settings.tcl
source $flow_dir/tile/closure_settings.tcl
set corner $::env(VIEW_CORNER)
set view_name ${design}_[dict get $view_corners $corner]

# Load the routed tile at one corner
# A session with several corners gives every view the slow clock-to-output.
read_corner_views [list $corner]
read_db $build_dir/final.odb

# Read the constraints without the outside drivers
# write_timing_model would otherwise count the clock port's driver into every arc.
set ::timing_view 1
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set report_dir $build_dir/reports
file mkdir $report_dir
write_sdc $report_dir/$view_name.sdc
set view_sdc [open $report_dir/$view_name.sdc]
set driven [regexp -line {^set_driving_cell} [read $view_sdc]]
close $view_sdc
if {$driven} {
  error "the constraints of $view_name still set a driving cell"
}

# Extract the routed wires
extract_routed $build_dir/$view_name.spef
read_spef $build_dir/$view_name.spef
puts [format "worst slack setup %s: %.1f ps, hold %.1f ps" $corner [worst_slack -max] [worst_slack -min]]

# Write the timing view, and the abstract once
write_timing_model -library_name $view_name -cell_name $design $build_dir/$view_name.lib
puts "saved $build_dir/$view_name.lib"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
  puts "saved $build_dir/$design.lef"
}

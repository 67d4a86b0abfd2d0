# Block repair in a test mode

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/closing.tcl
source $flow_dir/top/settings.tcl
source $flow_dir/top/closure_settings.tcl
source $flow_dir/top/closing.tcl
set mode $::env(TEST_MODE)
set mode_sdc [dict get $test_mode_sdcs $mode]

# Load the clock tree with this mode's constraints alone
# read_sdc adds to what is in force, so each mode gets a session of its own.
read_block_views
read_db $build_dir/[dict get $test_mode_inputs $mode].odb
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]
set_wire_values
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
estimate_parasitics -placement
puts [join [timing_summary $mode {slow fast}] \n]

# Repair the checks that only this mode has
# In shift, each scan input reaches its tile well before the tile's own tree clocks the first
# flop of the chain. In capture, the APB inputs are timed against clk.
if {$mode eq "shift"} {
  # Give the paths into the tiles more hold margin than the rest, through uncertainty on the tiles'
  # clock pins that only this session sets. Sign-off read those paths 45 ps worse than this
  # estimate, through the tile's view and the extracted wires.
  set tile_clock_pins [filter_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == $tile_master"]] $tile_master]
  set_clock_uncertainty -hold [expr {$hold_uncertainty + $tile_scan_hold_margin}] $tile_clock_pins
  repair_timing -hold -skip_pin_swap -hold_margin $test_hold_margin
} else {
  repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
}

# Repair slew on the test controls
# Case analysis holds test_mode in every mode, so repair_design skips its nets. The clock gates'
# test enables and the clock multiplexers' selects hang on them.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports test_mode]
  estimate_parasitics -placement
  repair_design
  read_sdc $mode_sdc
  set_propagated_clock [all_clocks]
}

# Legalise and connect the new cells
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
puts [join [timing_summary $mode {slow fast}] \n]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/${mode}_electrical.rpt
save_stage $build_dir $mode

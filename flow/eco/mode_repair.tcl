# ECO repair of the new logic in a test mode

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/closing.tcl
source $flow_dir/top/settings.tcl
source $flow_dir/top/closure_settings.tcl
source $flow_dir/top/closing.tcl
set mode $::env(TEST_MODE)
set mode_sdc [dict get $test_mode_sdcs $mode]
set input_stage $::env(ECO_MODE_INPUT)
set output_stage $::env(ECO_MODE_OUTPUT)

# Load the patched block with this mode's constraints alone
read_block_views
read_db $build_dir/$input_stage.odb
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]
set_wire_values
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set report_dir $build_dir/reports
file mkdir $report_dir
set block [ord::get_db_block]

# Time the routed block on its extracted wires
extract_routed $build_dir/${mode}_repair.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/${mode}_repair.spef
}
puts [join [timing_summary $mode {slow fast}] \n]

# Hold every cell and net that the ECO did not add, with the fill taken out
remove_fillers
set channel [open $build_dir/eco_cells.txt]
set added {}
foreach name [split [string trim [read $channel]] "\n"] {
  dict set added $name 1
}
close $channel
set held {}
set present {}
set free_nets {}
foreach inst [$block getInsts] {
  dict set present [$inst getName] 1
  if {[dict exists $added [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set free_nets [[$iterm getNet] getName] 1
      }
    }
    continue
  }
  $inst setDoNotTouch 1
  lappend held $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
# In shift, free also the data nets of released paths under the hold margin. The new flops load
# released clock leaves, which moves the hold of their neighbours by a few ps.
if {$mode eq "shift"} {
  foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 1000 -slack_max $hold_margin] {
    set net [get_nets -of_objects [get_property $path endpoint]]
    if {$net ne ""} {
      dict set free_nets [get_full_name $net] 1
    }
  }
  puts "eco: [dict size $free_nets] nets free for the $mode repair"
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![dict exists $free_nets [$net getName]]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}

# Repair the new logic for the checks that only this mode has
# In capture the APB inputs are timed against clk, and in shift the new flops sit on the chains.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
global_route -start_incremental
set before [llength [$block getInsts]]
# Capture keeps 50 ps in hand, since flat timing through the tile netlists read its paths about 20 ps worse.
# Shift takes the functional hold margin, because its wires are extracted here and not estimated.
set eco_test_setup_margin 50
if {$mode eq "shift"} {
  repair_timing -hold -skip_pin_swap -hold_margin $hold_margin
} else {
  repair_timing -setup -skip_pin_swap -setup_margin $eco_test_setup_margin
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

# Legalize the new cells only, and release the held cells
detailed_placement
foreach {inst status} $held {
  $inst setPlacementStatus $status
  $inst setDoNotTouch 0
}
check_placement
set channel [open $build_dir/eco_cells.txt a]
foreach inst [$block getInsts] {
  if {![dict exists $present [$inst getName]] && ![string match FILLER* [$inst getName]]} {
    puts $channel [$inst getName]
    dict set added [$inst getName] 1
  }
}
close $channel
puts "eco: $mode repair added [expr {[llength [$block getInsts]] - $before}] cells"

# Reroute the nets of the new logic
set rerouted 0
foreach inst [$block getInsts] {
  if {![dict exists $added [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
}
puts "eco: $rerouted routed nets opened"
clear_overflow
global_route -end_incremental -congestion_report_file $report_dir/${mode}_repair_congestion.rpt
set overflow [count_overflow]
puts "global route overflow: $overflow gcell edges after the $mode repair"
if {$overflow > 0} {
  error "global routing left $overflow gcell edges over capacity"
}
detailed_route -output_drc $report_dir/${mode}_repair_drc.rpt -verbose 1

# Fill the rows again and count what the router's checker finds
filler_placement $fill_cells
global_connect
check_placement
drt::check_drc -output_file $report_dir/${mode}_repair_check.rpt
set check_report [open $report_dir/${mode}_repair_check.rpt]
set violations [regexp -all -line {^violation type:} [read $check_report]]
close $check_report
puts "router violations: $violations"
estimate_parasitics -global_routing
puts [join [timing_summary $mode {slow fast}] \n]
save_stage $build_dir $output_stage

# Block hold ECO in shift on the routed database

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/closing.tcl
source $flow_dir/top/settings.tcl
source $flow_dir/top/closure_settings.tcl
source $flow_dir/top/closing.tcl

# Load the routed block with the shift constraints alone
# The shift stage repairs hold on estimated wires, and the scan inputs of the tiles then read up to
# 70 ps worse on the extracted ones, so the last misses are repaired here.
read_block_views
read_db $build_dir/route.odb
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_sdc [dict get $test_mode_sdcs shift]
set_propagated_clock [all_clocks]
set_wire_values
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set report_dir $build_dir/reports
file mkdir $report_dir
set block [ord::get_db_block]

# Time the routed block on its extracted wires
extract_routed $build_dir/shift_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/shift_eco.spef
}
puts [join [timing_summary shift {slow fast}] \n]

# Free the data nets of the endpoints under the margin at either corner
set free_nets {}
foreach corner {slow fast} {
  foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 -slack_max $shift_eco_hold_margin] {
    set net [get_nets -quiet -of_objects [get_property $path endpoint]]
    if {$net ne ""} {
      dict set free_nets [get_full_name $net] 1
    }
  }
}
puts "shift eco: [dict size $free_nets] endpoint nets under $shift_eco_hold_margin ps of hold slack"
if {[dict size $free_nets] == 0} {
  save_stage $build_dir shift_eco
  exit
}

# Hold every cell and every other net, with the fill taken out
remove_fillers
set held {}
set present {}
# The spares keep their own dont_touch flags, so each flag is put back as it was.
foreach inst [$block getInsts] {
  dict set present [$inst getName] 1
  lappend held $inst [$inst getPlacementStatus] [$inst isDoNotTouch]
  $inst setDoNotTouch 1
  $inst setPlacementStatus LOCKED
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![dict exists $free_nets [$net getName]]} {
    lappend held_nets $net [$net isDoNotTouch]
    $net setDoNotTouch 1
  }
}

# Buffer the freed nets for hold
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
global_route -start_incremental
repair_timing -hold -skip_pin_swap -hold_margin $shift_eco_hold_margin
foreach {net flag} $held_nets {
  $net setDoNotTouch $flag
}

# Legalize the new cells only, and release the held cells
detailed_placement
foreach {inst status flag} $held {
  $inst setPlacementStatus $status
  $inst setDoNotTouch $flag
}
check_placement
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $present [$inst getName]]} {
    lappend added $inst
  }
}
puts "shift eco: [llength $added] hold buffers added"

# Reroute the nets of the new buffers
set rerouted 0
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
}
puts "shift eco: $rerouted routed nets opened"
global_connect
clear_overflow
global_route -end_incremental -congestion_report_file $report_dir/shift_eco_congestion.rpt
set overflow [count_overflow]
puts "global route overflow: $overflow gcell edges after the shift ECO"
if {$overflow > 0} {
  error "global routing left $overflow gcell edges over capacity"
}
detailed_route -output_drc $report_dir/shift_eco_drc.rpt -verbose 1

# Fill the rows again, count what the router's checker finds and time the result
filler_placement $fill_cells
global_connect
check_placement
drt::check_drc -output_file $report_dir/shift_eco_check.rpt
set check_report [open $report_dir/shift_eco_check.rpt]
set violations [regexp -all -line {^violation type:} [read $check_report]]
close $check_report
puts "router violations: $violations"
extract_routed $build_dir/shift_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/shift_eco.spef
}
puts [join [timing_summary shift {slow fast}] \n]
save_stage $build_dir shift_eco

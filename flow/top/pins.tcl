# Block pins

source $flow_dir/pins.tcl

# Place dispatch on the west end of the spine, lane 0 at the north
set spine_low [expr {$spine_bottom + $pin_spine_margin}]
set spine_high [expr {$spine_top - $pin_spine_margin}]
place_edge_pins [order_ports $west_groups] west $spine_high $spine_low $side_pin_layers $pin_depth

# Place issue and release ports on the east end, ports 0 to 3 above the load pipes and 4 to 7 below
set issue [order_ports $east_issue_groups]
set half [expr {[llength $issue] / 2}]
set east [concat [lrange $issue 0 [expr {$half - 1}]] [order_ports $east_load_groups] [lrange $issue $half end]]
place_edge_pins $east east $spine_high $spine_low $side_pin_layers $pin_depth

# Place APB, clocks, resets and test on the north edge, with the clocks over the die centre
set north {}
set centre_index 0
foreach group $north_groups {
  set names [order_ports [list $group]]
  if {$group eq [lindex $north_groups $north_centre_group]} {
    set centre_index [expr {[llength $north] + [llength $names] / 2.0}]
  }
  set north [concat $north $names]
}
set north_start [expr {$die_width / 2 - $centre_index * $north_pin_step}]
set north_end [expr {$north_start + [llength $north] * $north_pin_step}]
place_edge_pins $north north $north_start $north_end $north_pin_layers $pin_depth
check_pins_placed

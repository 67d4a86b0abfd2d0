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
# Keep the north pins off the M7 supply straps, since nothing else can carry them down over the tiles
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set blocked {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq [lindex $north_pin_layers 0]} {
        lappend blocked [list [expr {double([$wire xMin]) / $dbu - $north_strap_clearance}] \
          [expr {double([$wire xMax]) / $dbu + $north_strap_clearance}]]
      }
    }
  }
}
set free {}
for {set x $north_pin_step} {$x < $die_width - $north_pin_step} {set x [expr {$x + $north_pin_step}]} {
  set x [snap_to_track [lindex $north_pin_layers 0] $x x]
  set clear 1
  foreach span $blocked {
    if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
      set clear 0
      break
    }
  }
  if {$clear} {
    lappend free $x
  }
}
set centre_slot 0
foreach x $free {
  if {$x < $die_width / 2} {
    incr centre_slot
  }
}
set first [expr {$centre_slot - int($centre_index)}]
if {$first < 0 || $first + [llength $north] > [llength $free]} {
  error "the north edge has [llength $free] free pin sites, too few for [llength $north] pins"
}
set layer [[[ord::get_db] getTech] findLayer [lindex $north_pin_layers 0]]
set width [expr {double([$layer getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
set index $first
foreach name $north {
  place_pin -pin_name $name -layer [lindex $north_pin_layers 0] -location [list [lindex $free $index] [expr {$die_height - $pin_depth / 2}]] \
    -pin_size [list $width $pin_depth] -force_to_die_boundary
  incr index
}
puts [format "pins: %d on the north edge from %.3f to %.3f um on %s, clear of the M7 straps" [llength $north] \
  [lindex $free $first] [lindex $free [expr {$index - 1}]] $north_pin_layers]
check_pins_placed

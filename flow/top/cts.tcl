# Block clock tree

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/closing.tcl
source $flow_dir/top/settings.tcl
source $flow_dir/top/closure_settings.tcl
source $flow_dir/top/closing.tcl
source $flow_dir/report.tcl

# Load the placement at both corners, tiles included
read_block_views
read_db $build_dir/place.odb
set_dont_use $dont_use_cells
read_sdc $sdc
set_wire_values
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Gather the clock multiplexers and the phase generator at the centre of the spine
# The placer pulls them towards the clock pins on the north edge. From the centre, the feeds to
# the north and south tiles of a pair are equally long.
set clock_roots {}
foreach inst [$block getInsts] {
  if {[string match $clock_mux_pattern [$inst getName]] || [string match $phase_generator_pattern [$inst getName]]} {
    lappend clock_roots $inst
  }
}
set y_min 1e12
set y_max -1e12
foreach row [$block getRows] {
  set box [$row getBBox]
  set y_min [expr {min($y_min, [$box yMin])}]
  set y_max [expr {max($y_max, [$box yMax])}]
}
set spine_centre_y [expr {($y_min + $y_max) / 2}]
set spine_centre_x [[$block getDieArea] xCenter]
set x_min 1e12
set y_min 1e12
set x_max -1e12
set y_max -1e12
foreach inst $clock_roots {
  set box [$inst getBBox]
  set x_min [expr {min($x_min, [$box xMin])}]
  set y_min [expr {min($y_min, [$box yMin])}]
  set x_max [expr {max($x_max, [$box xMax])}]
  set y_max [expr {max($y_max, [$box yMax])}]
}
set shift_x [expr {round($spine_centre_x - ($x_min + $x_max) / 2.0)}]
set shift_y [expr {round($spine_centre_y - ($y_min + $y_max) / 2.0)}]
foreach inst $clock_roots {
  set location [$inst getLocation]
  $inst setLocation [expr {[lindex $location 0] + $shift_x}] [expr {[lindex $location 1] + $shift_y}]
}
puts [format "clock roots: %d cells moved by (%.1f, %.1f) um to the spine centre (%.1f, %.1f) um" \
  [llength $clock_roots] [expr {double($shift_x) / $dbu}] [expr {double($shift_y) / $dbu}] \
  [expr {double($spine_centre_x) / $dbu}] [expr {double($spine_centre_y) / $dbu}]]
detailed_placement

# Buffer the ports that meet logic directly
# The APB inputs end at the register block's decoder, and sign-off wants a buffer at each port.
foreach bterm [unbuffered_ports] {
  set port [get_ports [$bterm getName]]
  if {[$bterm getIoType] eq "INPUT"} {
    insert_buffer -buffer_cell $port_buffer -net [get_nets -of_objects $port] \
      -buffer_name port_buffer -net_name port_buffer
  } else {
    insert_buffer -buffer_cell $port_buffer -load_pins $port -buffer_name port_buffer -net_name port_buffer
  }
}
puts "ports: [llength [unbuffered_ports]] meet logic directly"

# Keep the buffers of the APB inputs
# Setup repair in capture mode otherwise took three of them out of the paths to the decoder.
foreach port [get_ports apb_*] {
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"] {
    set_dont_touch [get_cells -of_objects $pin]
  }
}

# Take the SRAM clock pins off the spine clock while the tree is built
# The tree builder would otherwise put them on the tiles' macro tree and clock them well before
# the spine registers that they exchange data with.
set sram_clock_pins [filter_clock_pins \
  [get_pins -of_objects [get_cells -filter "ref_name == $sram_master"]] $sram_master]
foreach pin $sram_clock_pins {
  disconnect_pin [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
}
puts "clock tree: [llength $sram_clock_pins] SRAM clock pins taken off the spine clock"

# Build the trees
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_slew $clock_max_slew
report_cts

# Hang each SRAM clock pin on the nearest leaf of the spine register tree
# Only leaves that clock registers serve, since those that feed the clock gates come 150 ps
# earlier. The read and write clock pins of an SRAM stand next to each other in its pin row. On one
# net the router joined them with a wire that shorted the neighbouring pins, so each takes its own leaf.
set spine_root [$block findITerm $spine_clock_root]
set register_nets [dict create]
foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
  dict set register_nets [get_full_name [get_nets -of_objects $pin]] 1
}
set leaf_drivers {}
foreach net [clock_leaf_nets [$spine_root getNet]] {
  if {[dict exists $register_nets [$net getName]]} {
    lappend leaf_drivers [net_driver $net] $net
  }
}
puts "clock tree: [expr {[llength $leaf_drivers] / 2}] register leaves of the spine tree"
set sram_leaves [dict create]
foreach pin $sram_clock_pins {
  set iterm [$block findITerm [get_full_name $pin]]
  set sram [[$iterm getInst] getName]
  set box [$iterm getBBox]
  set nearest NULL
  set nearest_distance 1e12
  foreach {driver net} $leaf_drivers {
    if {[dict exists $sram_leaves $sram] && [$net getName] in [dict get $sram_leaves $sram]} {
      continue
    }
    set location [$driver getLocation]
    set distance [expr {abs([lindex $location 0] - [$box xCenter]) + abs([lindex $location 1] - [$box yCenter])}]
    if {$distance < $nearest_distance} {
      set nearest $net
      set nearest_distance $distance
    }
  }
  connect_pin [$nearest getName] [get_full_name $pin]
  dict lappend sram_leaves $sram [$nearest getName]

  # Drive the SRAM pin through a buffer beside the leaf's driver
  # Wired straight to the pin, 20 to 30 um away, the leaf's flops saw 112 ps of clock slew at TT
  # in sign-off, against 60.
  lassign [[net_driver $nearest] getLocation] driver_x driver_y
  insert_buffer -buffer_cell $sram_clock_buffer -load_pins $pin \
    -location [list [expr {double($driver_x) / $dbu}] [expr {double($driver_y) / $dbu}]] \
    -buffer_name sram_clock_buffer -net_name sram_clock_net
  puts [format "clock tree: %s on %s, %.1f um from its driver" [get_full_name $pin] [$nearest getName] \
    [expr {double($nearest_distance) / $dbu}]]
}

# Time the ports against the mean clock arrival of the built tree
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_block_timing
report_clock_arrivals

# Buffer scan_en if placement left its loads on the port
# Case analysis holds scan_en in the functional SDC, so repair skips it until that is lifted.
set scan_enable_net [[$block findBTerm scan_en] getNet]
set scan_enable_loads [$scan_enable_net getITermCount]
puts "scan_en drives $scan_enable_loads pins from the port"
if {$scan_enable_loads > $scan_enable_fanout} {
  unset_case_analysis [get_ports scan_en]
  estimate_parasitics -placement
  repair_design
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  puts "scan_en now drives [$scan_enable_net getITermCount] pins from the port"
}

# Give the tiles and the phase generator a scan enable branch of their own
# Placement's repair buffers scan_en as one chain for all its loads. A dozen buffers deep, it put the
# phase generator's ring, clocked by scan_clk itself, 360 ps past its shift-mode budget. The loads
# other than flop SE pins move to a buffer at the port, and repair then buffers that branch for slew,
# with the case analysis on scan_en lifted by hand.
set scan_enable_net [[$block findBTerm scan_en] getNet]
set pending [list $scan_enable_net]
set logic_loads {}
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend pending [[$inst findITerm Y] getNet]
    } elseif {[[$iterm getMTerm] getName] ne "SE"} {
      lappend logic_loads $iterm
    }
  }
}
foreach iterm $logic_loads {
  $iterm disconnect
  $iterm connect $scan_enable_net
}
set logic_pins [lmap iterm $logic_loads {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
insert_buffer -buffer_cell $scan_enable_logic_cell -load_pins $logic_pins -buffer_name scan_en_logic \
  -net_name scan_en_logic
puts "scan_en: [llength $logic_loads] loads other than SE pins on a branch of their own"
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
read_sdc $sdc
set_propagated_clock [all_clocks]

# Repair setup and hold at both corners
estimate_parasitics -placement
repair_design
repair_timing -setup -hold -skip_pin_swap -setup_margin $setup_margin -hold_margin $hold_margin

# Legalise and connect the new cells
detailed_placement
optimize_mirroring
check_placement
global_connect

# Report timing behind the tree
set report_dir $build_dir/reports
file mkdir $report_dir
estimate_parasitics -placement
report_placed_utilization
report_block_timing
report_clock_arrivals
report_clock_skew
report_clock_latency -clock clk -include_internal_latency -corner slow
report_worst_paths 5
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $report_dir/cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $report_dir/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_electrical.rpt

save_stage $build_dir cts

# Tile floorplan

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/tile/settings.tcl
source $flow_dir/scan_swap.tcl
source $flow_dir/scan_stitch.tcl

# Read the netlist
read_views {} {}
read_verilog $netlist
link_design $design
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Sum cell area and the growth of the scan swap
set cell_area 0.0
set scan_growth 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^([A-Za-z0-9]+)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> base suffix]
      && [dict exists $scan_flop_map $base]} {
    set scan_master [$db findMaster [dict get $scan_flop_map $base]_$suffix]
    set scan_area [expr {double([$scan_master getWidth]) * [$scan_master getHeight] / $dbu / $dbu}]
    set scan_growth [expr {$scan_growth + $scan_area - $area}]
    incr flop_count
  }
}
puts [format "netlist: %.1f um2 of cells, %d flops, scan swap adds %.1f um2" $cell_area $flop_count $scan_growth]

# Fit the core inside the fixed outline and check the utilization that results
set core_width [expr {$die_width - 2 * $core_margin_x}]
set core_height [expr {$die_height - 2 * $core_margin_y}]
set utilization [expr {($cell_area + $scan_growth) / ($core_width * $core_height)}]
puts [format "core %.3f x %.3f um, die %.3f x %.3f um, utilization %.2f%%" \
  $core_width $core_height $die_width $die_height [expr {100.0 * $utilization}]]
if {$utilization < $utilization_min || $utilization > $utilization_max} {
  error [format "utilization %.2f%% lies outside %.0f%% to %.0f%% of the fixed core" \
    [expr {100.0 * $utilization}] [expr {100.0 * $utilization_min}] [expr {100.0 * $utilization_max}]]
}

# Make die, rows and tracks
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Swap flops before the grid, so taps and rails see the final cells
swap_scan_flops $scan_flop_map $scan_exclude
check_scan_ports $scan_chain_limit

# Read constraints after the swap, so that exceptions bind to the scan flops
read_sdc $sdc

source $flow_dir/tile/pins.tcl
source $flow_dir/tile/pdn.tcl

save_stage $build_dir floorplan

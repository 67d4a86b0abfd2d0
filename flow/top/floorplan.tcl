# Block floorplan

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/top/settings.tcl
source $flow_dir/scan_swap.tcl
source $flow_dir/scan_stitch.tcl

# Read the netlist and tile abstract
read_views [list $sram_lef $tile_lef] [list $sram_lib $tile_lib]
read_verilog $netlist
link_design $design
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Share the fixed outline among two rows of four tiles, three channels and the spine
set tile [$db findMaster $tile_master]
set tile_width [expr {double([$tile getWidth]) / $dbu}]
set tile_height [expr {double([$tile getHeight]) / $dbu}]
set channel_width [expr {($die_width - 4 * $tile_width - 2 * $edge_margin_x) / 3}]
set spine_height [expr {$die_height - 2 * $tile_height - 2 * $edge_margin_y}]
if {$channel_width <= 0 || $channel_width > $channel_limit} {
  error [format "channels of %.3f um lie outside 0 to %.1f um" $channel_width $channel_limit]
}
if {abs($channel_width / $width_grid - round($channel_width / $width_grid)) > 1e-6} {
  error [format "channels of %.3f um are off the %.3f um grid" $channel_width $width_grid]
}
set spine_bottom [expr {$edge_margin_y + $tile_height}]
set spine_top [expr {$spine_bottom + $spine_height}]
puts [format "tile %.3f x %.3f um, die %.3f x %.3f um, channels %.3f um, spine %.3f to %.3f um" \
  $tile_width $tile_height $die_width $die_height $channel_width $spine_bottom $spine_top]

# Make die, rows and tracks
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Place tiles 0 to 3 west to east in the north row and 4 to 7 mirrored below them
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tile_master} {
    continue
  }
  if {![regexp $tile_index_pattern [$inst getName] -> index]} {
    error "tile [$inst getName] has no index"
  }
  set column [expr {$index % 4}]
  set x [expr {$edge_margin_x + $column * ($tile_width + $channel_width)}]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location [list $x $spine_top] -orientation $north_tile_orient
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $edge_margin_y] -orientation $south_tile_orient
  }
  $inst setPlacementStatus FIRM
}

# Place each column's two SRAMs upright and side by side at the spine's north edge, in the gap
# at the middle of the north tile's pin row, the north tile's west of the centre with its pins
# facing west and the south tile's east of it facing east
# Turned a quarter, the 24 nm M4 pins stood 96 nm apart across M4's direction, too close for the
# router's minimum-area patches (runs/block_route.rst). On opposite edges, upright SRAMs forced the
# spine's east-west wires through the narrow step between them.
set sram [$db findMaster $sram_master]
set sram_width [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]
set y [expr {$row_height * floor(($spine_top - $sram_gap - $sram_height) / $row_height)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  if {![regexp $sram_index_pattern [$inst getName] -> index]} {
    error "SRAM [$inst getName] has no index"
  }
  set column [expr {$index % 4}]
  set centre [expr {$edge_margin_x + $column * ($tile_width + $channel_width) + $tile_width / 2}]
  if {$index < 4} {
    set x [expr {$width_grid * floor(($centre - $sram_spacing / 2 - $sram_width) / $width_grid)}]
    set orient $west_sram_orient
  } else {
    set x [expr {$width_grid * ceil(($centre + $sram_spacing / 2) / $width_grid)}]
    set orient $east_sram_orient
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  puts [format "sram: %s at (%.3f, %.3f) um %s" [$inst getName] $x $y $orient]
}

# Keep the spine's cells between the tile rows
# Rows in the channels and edges would get only a thin grid, and the placer pulls clock cells up there towards the north pins.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < round($spine_bottom * $dbu) || [$box yMax] > round($spine_top * $dbu)} {
    odb::dbRow_destroy $row
  }
}

# Swap flops before the grid, so taps and rails see the final cells
swap_scan_flops $scan_flop_map $scan_exclude
check_scan_ports $scan_chain_limit

# Read constraints after the swap, so that exceptions bind to the scan flops
read_sdc $sdc

# Build the grid before the pins, which keep off its M7 straps
source $flow_dir/top/pdn.tcl
source $flow_dir/top/pins.tcl

save_stage $build_dir floorplan

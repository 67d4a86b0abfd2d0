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

# Size the die from two rows of four tiles around the spine
set tile [$db findMaster $tile_master]
set tile_width [expr {double([$tile getWidth]) / $dbu}]
set tile_height [expr {double([$tile getHeight]) / $dbu}]
set die_width [expr {4 * $tile_width + 3 * $channel_width + 2 * $edge_margin_x}]
set die_height [expr {2 * $tile_height + $spine_height + 2 * $edge_margin_y}]
set spine_bottom [expr {$edge_margin_y + $tile_height}]
set spine_top [expr {$spine_bottom + $spine_height}]
puts [format "tile %.3f x %.3f um, die %.3f x %.3f um, spine %.3f to %.3f um" \
  $tile_width $tile_height $die_width $die_height $spine_bottom $spine_top]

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

# Place each SRAM on the spine edge beside its own tile, pins towards the spine centre
set sram [$db findMaster $sram_master]
set sram_long [expr {double([$sram getHeight]) / $dbu}]
set sram_short [expr {double([$sram getWidth]) / $dbu}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  if {![regexp $sram_index_pattern [$inst getName] -> index]} {
    error "SRAM [$inst getName] has no index"
  }
  set column [expr {$index % 4}]
  set tile_x [expr {$edge_margin_x + $column * ($tile_width + $channel_width)}]
  set x [expr {$width_grid * round(($tile_x + ($tile_width - $sram_long) / 2) / $width_grid)}]
  if {$index < 4} {
    set y [expr {$row_height * floor(($spine_top - $sram_gap - $sram_short) / $row_height)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $north_sram_orient
  } else {
    set y [expr {$row_height * ceil(($spine_bottom + $sram_gap) / $row_height)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $south_sram_orient
  }
  $inst setPlacementStatus FIRM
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

source $flow_dir/top/pins.tcl
source $flow_dir/top/pdn.tcl

save_stage $build_dir floorplan

# Block global placement and scan stitching

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/top/settings.tcl
source $flow_dir/scan_stitch.tcl
source $flow_dir/spares.tcl

# Load the floorplan
read_views [list $sram_lef $tile_lef] [list $sram_lib $tile_lib]
read_db $build_dir/floorplan.odb
set_dont_use $dont_use_cells
read_sdc $sdc
set_wire_values
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Place globally
global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left $place_pad -pad_right $place_pad

# Add the spare groups, whose flops the chains then take in
insert_spare_groups $spare_pitch_limit $spare_content $spare_vt $spare_tie $spare_tie_loads $spare_row_width $spare_halo

# Stitch chains by the placed locations
stitch_scan_chains $scan_chain_limit $scan_exclude $sync_first_stage

save_stage $build_dir global_place

# Tile abstract for the block

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/tile/settings.tcl

# Load the placed tile
read_views {} {}
read_db $build_dir/place.odb
read_sdc $sdc
set_wire_values
estimate_parasitics -placement

# Write the outline, pins and blockages, and the slow-corner timing view
write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
write_timing_model -library_name ${design}_ss -cell_name $design $build_dir/${design}_ss.lib
puts "saved $build_dir/$design.lef and $build_dir/${design}_ss.lib"

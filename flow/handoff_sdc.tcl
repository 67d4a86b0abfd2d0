# Constraints of one mode, written out for hand-off

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/common.tcl
source $flow_dir/closing.tcl
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_SDC)
source $flow_dir/$level/settings.tcl

# Load the routed level at the slow corner, with its macros' views
read_corner_views {slow}
if {$level eq "top"} {
  read_lef $tile_lef
  read_lef $sram_lef
  read_liberty $tile_lib
  read_liberty $sram_lib
}
read_db $build_dir/final.odb

# Resolve the mode's constraints on the built clock tree and write them
# The port budgets count from the tree's mean arrival, which the written file gives as a reference
# pin and a delay, so it reads without the helper that the project's constraints source.
set ::clock_tree_built 1
read_sdc constraints/$design.$mode.sdc
set_propagated_clock [all_clocks]
write_sdc $out
puts "saved $out"

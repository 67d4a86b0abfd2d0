# Block layout settings

# Design
set design baroque_iq
set netlist [expr {[info exists ::env(TOP_NETLIST)] ? $::env(TOP_NETLIST) : "build/synth/baroque_iq/synth.v"}]
set sdc [expr {[info exists ::env(TOP_SDC)] ? $::env(TOP_SDC) : "constraints/baroque_iq.func.sdc"}]
set build_dir [expr {[info exists ::env(TOP_BUILD)] ? $::env(TOP_BUILD) : "build/top"}]
set tile_build [expr {[info exists ::env(TILE_BUILD)] ? $::env(TILE_BUILD) : "build/tile"}]
set tile_master iq_tile
set tile_lef $tile_build/iq_tile.lef
set tile_lib $tile_build/iq_tile_ss.lib
set sram_master fakeregfile_64x64

# Floorplan
# The outline was fixed at RTL freeze, so the channels and the spine take what the tiles leave
set die_width 424.224
set die_height 277.020
set channel_limit 10.0
set edge_margin_x 2.16
set edge_margin_y 2.16
set core_margin 1.08
set width_grid 0.432
set row_height 0.27
set tile_index_pattern {u_tile([0-9]+)}
set sram_index_pattern {u_ram([0-9]+)}
set north_tile_orient R0
set south_tile_orient MX
set west_sram_orient R0
set east_sram_orient MY
set sram_spacing 2.16
set sram_gap 1.08
set macro_halo 1.08

# Routing layers
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4

# Pins
set side_pin_layers {M4 M6}
set north_pin_layers {M7}
set pin_depth 0.3
set pin_spine_margin 1.0
set north_pin_step 0.32
set north_strap_clearance 0.2
set west_groups {{disp_*}}
set east_issue_groups {{iss_* rel_*}}
set east_load_groups {{lp_*}}
set north_groups {
  {test_mode scan_en scan_in* scan_out*}
  {clk rst_n scan_clk pclk presetn}
  {apb_*}
}
set north_centre_group 1

# Power grid
set tap_distance 25
# Straps stop closer to a macro than the rows do, so that the rail beside it still meets a strap
set grid_halo 0.54
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 0.3
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 10.8
set m6_offset 0.513
set m7_width 0.544
set m7_spacing 0.192
# M7 at half the M6 pitch puts a pair of straps over every upright SRAM, whose own grid reaches them
set m7_pitch 5.4
set m7_offset 2.0
# The M8 and M9 mesh carries the tiles' current from the bumps. At 1.6 um every 25 um the drop
# at the SRAMs was 5.9% with the tiles' power, and 1.4% at this pitch. The kit allows 2 um of
# width and wants 1 um between long edges, and the pitch divides the bump pitch.
set mesh_width 2.0
set mesh_spacing 1.125
set mesh_pitch 6.25
set sram_strap_pitch 2.16
set bump_pitch 50.0
set bump_edge 15.0
set bump_size 16.0
set supply_voltage 0.63
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# Scan
set scan_flop_map {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}
set scan_chain_limit 560
set scan_chain_ceiling 600
set scan_exclude {u_phase_gen.ring_q*}
set sync_first_stage {*stage1_q*}

# Placement
set place_density 0.45
set place_pad 0
set repair_timing_at_place 1

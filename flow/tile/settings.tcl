# Tile layout settings

# Design
set design iq_tile
set netlist [expr {[info exists ::env(TILE_NETLIST)] ? $::env(TILE_NETLIST) : "build/synth/iq_tile/synth.v"}]
set sdc [expr {[info exists ::env(TILE_SDC)] ? $::env(TILE_SDC) : "constraints/iq_tile.func.sdc"}]
set build_dir [expr {[info exists ::env(TILE_BUILD)] ? $::env(TILE_BUILD) : "build/tile"}]

# Floorplan
# The outline was fixed at RTL freeze, so the netlist's area only sets the utilization
set die_width 98.496
set die_height 98.550
set utilization_min 0.61
set utilization_max 0.63
set placed_utilization_limit 0.72
set aspect_limit 1.05
set width_grid 0.432
set row_height 0.27
set core_margin_x 1.296
set core_margin_y 1.35

# Routing layers
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4

# Pins, west to east along the south edge
set pin_layers {M5 M3}
set pin_edge_margin 2.0
set pin_gap 22.0
set pin_depth 0.3
set pin_groups {
  {in_*}
  {credit_valid free_*}
  {clr_*}
  {wake_in_*}
  {clk rst load_pipe scan_en scan_in* scan_out* idle}
  {miss_*}
  {fill_*}
  {wake_out_*}
  {iss_*}
}

# Power grid
set supply_pin_layer M6
set tap_distance 25
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 0.3
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 0.513

# Scan
set scan_flop_map {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}
set scan_chain_limit 560
set scan_chain_ceiling 600
set scan_exclude {}
set sync_first_stage {*stage1_q*}

# Placement
set place_density 0.74
set place_pad 0
set repair_timing_at_place 1

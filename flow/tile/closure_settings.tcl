# Tile clock tree, routing and view settings

# Clock tree
# Estimate clock wires as M5 (19 ohm/um), where the tree is routed. The kit's own value of
# 51 ohm/um overstates the insertion delay and sizes the tree for it.
set clock_wire_layer M5
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 25
set clock_max_slew 60

# Port buffers
set port_buffer BUFx2_ASAP7_75t_R

# Scan enable tree
set shift_sdc [expr {[info exists ::env(TILE_SHIFT_SDC)] ? $::env(TILE_SHIFT_SDC) : "constraints/iq_tile.shift.sdc"}]
set scan_enable_depth 5
set scan_enable_leaf_bins 12
set scan_enable_leaf_fanout 24
set scan_enable_leaf_cell BUFx4f_ASAP7_75t_R
set scan_enable_branch_bins 4
set scan_enable_branch_fanout 24
set scan_enable_branch_cell BUFx8_ASAP7_75t_R
set scan_enable_root_cell BUFx12f_ASAP7_75t_R

# Timing repair, in ps
set setup_margin 0
set hold_margin 10

# ECO on the routed wires, in ps
# Extraction with the kit's via resistances read more slew than the global routes on long
# nets, and the cells' limit is 320 ps.
set slew_buffer BUFx4f_ASAP7_75t_R
set eco_slew_limit 300

# Global routing
# With the pins gathered on either side of the SRAM gap, 0.12 left three gcell edges at the tile's
# centre over their adjusted capacity (with free tracks), so less is held back.
set route_adjustment 0.10

# Fill
# Each flavour needs fill of its own, or filler_placement stops at the first row of another implant.
set fill_cells {}
foreach flavour {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}

# Timing views
set view_corners {slow ss typical tt fast ff}

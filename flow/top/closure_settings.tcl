# Block clock tree, routing and report settings

# Views of the routed tile at each corner
set tile_libs [dict create slow $tile_build/iq_tile_ss.lib fast $tile_build/iq_tile_ff.lib]
set tile_gds $tile_build/final.gds
set tile_view_libs [dict create slow $tile_build/iq_tile_ss.lib typical $tile_build/iq_tile_tt.lib \
  fast $tile_build/iq_tile_ff.lib]

# Hand-off views, one session a corner
set view_corners {slow ss typical tt fast ff}

# Clock tree
# Estimate clock wires as M5 (19 ohm/um), where the tree is routed. The kit's own value of
# 51 ohm/um overstates the insertion delay and sizes the tree for it.
set clock_wire_layer M5
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 25
set clock_max_slew 60
set clock_mux_pattern {u_clock_mux_*}
set phase_generator_pattern {u_phase_gen.*}
set spine_clock_root u_clock_mux_spine.u_cell/Y
set sram_clock_buffer BUFx8_ASAP7_75t_L

# Scan enable tree
set scan_enable_fanout 64
set scan_enable_logic_cell BUFx8_ASAP7_75t_R

# Timing repair, in ps
set setup_margin 0
set hold_margin 10

# Test modes, repaired one session each after the tree, capture first
# Setup repair in capture rebuffered the scan inputs and undid the hold delays that shift had
# added, so shift comes last.
set test_mode_sdcs [dict create \
  shift [expr {[info exists ::env(TOP_SHIFT_SDC)] ? $::env(TOP_SHIFT_SDC) : "constraints/baroque_iq.shift.sdc"}] \
  capture [expr {[info exists ::env(TOP_CAPTURE_SDC)] ? $::env(TOP_CAPTURE_SDC) : "constraints/baroque_iq.capture.sdc"}]]
set test_mode_inputs [dict create capture cts shift capture]
set route_input shift
# Hold in shift is repaired with more margin, because the route stage repairs functional mode
# alone and the routed wires differ from the estimate.
set test_hold_margin 30
set tile_scan_hold_margin 50
set hold_uncertainty 10

# Hold margin of the shift ECO on the extracted wires, in ps
set shift_eco_hold_margin 10

# Port buffers
set port_buffer BUFx2_ASAP7_75t_R

# Slew repair on the global routes, in ps
# Extraction read up to 15 ps more slew than the global routes on long spine nets, against the
# cells' limit of 320 ps, so the repair aims lower.
set slew_buffer BUFx4f_ASAP7_75t_R
set slew_repair_limit 290

# ECO on the routed wires, in ps
# The ECO's extraction read up to 45 ps more slew than sign-off's on the worst nets, and the cells' limit is 320 ps.
set eco_slew_limit 300

# Global routing
# The spine's buses at the middle columns need nearly every M4 and M6 track. With 0.12 held back
# on each layer, as in the tile, 605 gcell edges overflowed before repair, and none with 0.
set route_adjustment 0.0

# Fill
# Each flavour needs fill of its own, or filler_placement stops at the first row of another implant.
set fill_cells {}
foreach flavour {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}

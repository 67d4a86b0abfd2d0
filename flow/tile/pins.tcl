# Tile pins

source $flow_dir/pins.tcl

# Place every signal pin on the south edge, which faces the spine
# A gap at the middle of the edge leaves room in the spine for the SRAMs of the tile's column.
set pin_order [order_ports $pin_groups]
set half [expr {[llength $pin_order] / 2}]
set gap_start [expr {($die_width - $pin_gap) / 2}]
set gap_end [expr {($die_width + $pin_gap) / 2}]
place_edge_pins [lrange $pin_order 0 [expr {$half - 1}]] south $pin_edge_margin $gap_start $pin_layers $pin_depth
place_edge_pins [lrange $pin_order $half end] south $gap_end [expr {$die_width - $pin_edge_margin}] $pin_layers $pin_depth
check_pins_placed

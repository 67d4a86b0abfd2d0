# Tile pins

source $flow_dir/pins.tcl

# Place every signal pin on the south edge, which faces the spine
set pin_order [order_ports $pin_groups]
place_edge_pins $pin_order south $pin_edge_margin [expr {$die_width - $pin_edge_margin}] $pin_layers $pin_depth
check_pins_placed

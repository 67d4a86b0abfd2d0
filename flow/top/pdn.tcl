# Block taps and power grid

# Insert taps and end caps, cutting rows in a halo around tiles and SRAMs
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Connect supplies of cells, tiles and SRAMs
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Centre the bump array on the die, with an M9 or M8 pair under each line of bumps
set bump_columns [expr {int(floor(($die_width - 2 * $bump_edge) / $bump_pitch)) + 1}]
set bump_rows [expr {int(floor(($die_height - 2 * $bump_edge) / $bump_pitch)) + 1}]
set bump_x0 [expr {($die_width - ($bump_columns - 1) * $bump_pitch) / 2}]
set bump_y0 [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2}]
set pair_offset [expr {($mesh_spacing + $mesh_width) / 2 + $mesh_width / 2}]
set m9_offset [expr {fmod($bump_x0 - $pair_offset, $mesh_pitch)}]
set m8_offset [expr {fmod($bump_y0 - $pair_offset, $mesh_pitch)}]
puts [format "bumps: %d x %d at %.0f um pitch from (%.3f, %.3f) um" $bump_columns $bump_rows $bump_pitch $bump_x0 $bump_y0]

# Write the bumps of each rail as feed points for the drop analysis, alternating VDD and VSS
file mkdir $build_dir
set vdd_file [open $build_dir/bumps_VDD.csv w]
set vss_file [open $build_dir/bumps_VSS.csv w]
for {set i 0} {$i < $bump_columns} {incr i} {
  for {set j 0} {$j < $bump_rows} {incr j} {
    set x [expr {$bump_x0 + $i * $bump_pitch}]
    set y [expr {$bump_y0 + $j * $bump_pitch}]
    if {($i + $j) % 2 == 0} {
      puts $vdd_file [format "%.3f, %.3f, %.1f, %.2f" $x $y $bump_size $supply_voltage]
    } else {
      puts $vss_file [format "%.3f, %.3f, %.1f, 0.00" $x $y $bump_size]
    }
  }
}
close $vdd_file
close $vss_file

# Build the spine grid up to M9
# M5 and M6 stop at the macros, while M7 runs over the tiles to reach their M6 pins.
define_pdn_grid -name block -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid block -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid block -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid block -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid block -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid block -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid block -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $m8_offset
add_pdn_stripe -grid block -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $m9_offset
add_pdn_connect -grid block -layers {M1 M2}
add_pdn_connect -grid block -layers {M2 M5}
add_pdn_connect -grid block -layers {M5 M6}

# Space the M6 to M7 and M8 to M9 via arrays wider than the generator's default, which breaks the kit's rules there
add_pdn_connect -grid block -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid block -layers {M7 M8}
add_pdn_connect -grid block -layers {M8 M9} -cut_pitch 0.114

# Join the tiles' M6 pins from the M7 straps
define_pdn_grid -name tiles -macro -cells $tile_master -voltage_domains CORE -halo [lrepeat 4 $grid_halo]
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# Cross the SRAMs' M4 supply bars with M5 straps, and join those to M7 through M6
define_pdn_grid -name srams -macro -cells $sram_master -voltage_domains CORE -halo [lrepeat 4 $grid_halo]
add_pdn_stripe -grid srams -layer M5 -width $m5_width -spacing $m5_spacing -pitch $sram_strap_pitch -offset 1.0
add_pdn_stripe -grid srams -layer M6 -width $m6_width -spacing $m6_spacing -pitch $sram_strap_pitch -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch 0.078

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

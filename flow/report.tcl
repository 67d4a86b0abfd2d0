# Placed design reports

# Print the worst setup paths with their logic depth
proc report_worst_paths {count} {
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -sort_by_slack] {
    set depth 0
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
        incr depth
      }
    }
    puts [format "path slack %.1f ps, depth %d cells: %s -> %s" \
      [get_property $path_end slack] $depth \
      [get_full_name [get_property $path_end startpoint]] \
      [get_full_name [get_property $path_end endpoint]]]
  }
}

# Print utilization of the placed rows
proc report_placed_utilization {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
  }
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  puts [format "utilization: %.1f um2 of cells, taps included, in %.1f um2 of rows, %.2f%%" \
    $cell_area $row_area [expr {100.0 * $cell_area / $row_area}]]
}

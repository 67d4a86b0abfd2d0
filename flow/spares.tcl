# Spare cell groups

# Return the row spans of the block as {x1 x2 y orient} in um, with macros and blockages cut out
proc spare_free_spans {halo} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]

  # Collect keepouts
  set keepouts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend keepouts [list [expr {[$box xMin] / $dbu - $halo}] [expr {[$box yMin] / $dbu - $halo}] \
        [expr {[$box xMax] / $dbu + $halo}] [expr {[$box yMax] / $dbu + $halo}]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
      [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
  }

  # Cut each row by the keepouts that cross it
  set spans {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y1 [expr {[$box yMin] / $dbu}]
    set y2 [expr {[$box yMax] / $dbu}]
    set pieces [list [list [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}]]]
    foreach keepout $keepouts {
      lassign $keepout kx1 ky1 kx2 ky2
      if {$ky2 <= $y1 || $ky1 >= $y2} {
        continue
      }
      set cut {}
      foreach piece $pieces {
        lassign $piece px1 px2
        if {$kx2 <= $px1 || $kx1 >= $px2} {
          lappend cut $piece
          continue
        }
        if {$kx1 > $px1} {
          lappend cut [list $px1 $kx1]
        }
        if {$kx2 < $px2} {
          lappend cut [list $kx2 $px2]
        }
      }
      set pieces $cut
    }
    foreach piece $pieces {
      lappend spans [list {*}$piece $y1 [$row getOrient]]
    }
  }
  return $spans
}

# Return the net that clocks the most scan flops
proc spare_clock_net {} {
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL"} {
      dict incr counts [$net getName]
    }
  }
  set best ""
  set most 0
  dict for {name count} $counts {
    if {$count > $most} {
      set best $name
      set most $count
    }
  }
  if {$best eq ""} {
    error "spares: no clocked scan flop to take the clock from"
  }
  return [[ord::get_db_block] findNet $best]
}

# Place groups of spare cells on a grid over the free rows, inputs tied low and outputs open.
# Gates and tie cells are dont_touch, so that repair and legalisation keep them. Flops are left free,
# because the tree builder takes no dont_touch sink, and join the scan chains when these are stitched.
proc insert_spare_groups {pitch_limit content vt tie_cell tie_loads row_width halo} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / $dbu}]
  set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / $dbu}]
  set spans [spare_free_spans $halo]
  set clock_net [spare_clock_net]

  # Find the masters
  set masters {}
  set group_width 0.0
  foreach {kind count} $content {
    set master [$db findMaster ${kind}_ASAP7_75t_$vt]
    if {$master eq "NULL"} {
      error "spares: no master ${kind}_ASAP7_75t_$vt"
    }
    for {set k 0} {$k < $count} {incr k} {
      lappend masters [list [string tolower $kind]_$k $master]
      set group_width [expr {$group_width + [$master getWidth] / $dbu}]
    }
  }
  set tie_master [$db findMaster ${tie_cell}_ASAP7_75t_$vt]
  if {$tie_master eq "NULL"} {
    error "spares: no master ${tie_cell}_ASAP7_75t_$vt"
  }
  set tie_output ""
  foreach mterm [$tie_master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
      set tie_output [$mterm getName]
    }
  }

  # Lay the grid over the free rows
  set x_min [tcl::mathfunc::min {*}[lmap span $spans {lindex $span 0}]]
  set x_max [tcl::mathfunc::max {*}[lmap span $spans {lindex $span 1}]]
  set y_min [tcl::mathfunc::min {*}[lmap span $spans {lindex $span 2}]]
  set y_max [expr {[tcl::mathfunc::max {*}[lmap span $spans {lindex $span 2}]] + $row_height}]
  set columns [expr {int(ceil(($x_max - $x_min) / $pitch_limit))}]
  set grid_rows [expr {int(ceil(($y_max - $y_min) / $pitch_limit))}]
  set pitch_x [expr {($x_max - $x_min) / $columns}]
  set pitch_y [expr {($y_max - $y_min) / $grid_rows}]
  puts [format "spares: grid of %d x %d windows, pitch %.2f x %.2f um, over %.2f to %.2f, %.2f to %.2f um" \
    $columns $grid_rows $pitch_x $pitch_y $x_min $x_max $y_min $y_max]

  set group 0
  set cells 0
  set ties 0
  set flops 0
  for {set j 0} {$j < $grid_rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      set wx1 [expr {$x_min + $i * $pitch_x}]
      set wx2 [expr {$wx1 + $pitch_x}]
      set wy1 [expr {$y_min + $j * $pitch_y}]
      set wy2 [expr {$wy1 + $pitch_y}]

      # Clip the free rows to the window
      set clipped {}
      set area 0.0
      foreach span $spans {
        lassign $span sx1 sx2 sy orient
        if {$sy < $wy1 || $sy >= $wy2} {
          continue
        }
        set cx1 [expr {max($sx1, $wx1)}]
        set cx2 [expr {min($sx2, $wx2)}]
        if {$cx2 - $cx1 < $row_width} {
          continue
        }
        lappend clipped [list $cx1 $cx2 $sy $orient]
        set piece [expr {($cx2 - $cx1) * $row_height}]
        set area [expr {$area + $piece}]
      }
      if {$area < 4.0 * $group_width * $row_height} {
        puts [format "spares: window %d,%d has %.1f um2 of free rows, too little for a group" $i $j $area]
        continue
      }
      # Order the free places by their distance from the window centre
      # Where a macro covers the centre, the group moves along its row to the macro's edge, which keeps
      # the cells on the far side of the macro nearer a group than a place below it would.
      set centre_x [expr {($wx1 + $wx2) / 2.0}]
      set centre_y [expr {($wy1 + $wy2) / 2.0}]
      set by_distance {}
      foreach piece $clipped {
        lassign $piece cx1 cx2 sy orient
        set x [expr {min(max($centre_x - $row_width / 2.0, $cx1), $cx2 - $row_width)}]
        set distance [expr {abs($x + $row_width / 2.0 - $centre_x) + abs($sy + $row_height / 2.0 - $centre_y)}]
        lappend by_distance [list $distance $x $sy $orient]
      }
      set by_distance [lsort -real -index 0 $by_distance]

      # Fill the nearest rows with the group, one row width at a time
      set name [format "spare_c%02dr%d" $i $j]
      set slot 0
      lassign [lindex $by_distance $slot] distance row_x row_y row_orient
      set used 0.0
      set tie_net "NULL"
      set tie_count 0
      set tie_users $tie_loads
      set tie_nets {}
      foreach entry [concat [list [list tie_0 $tie_master]] $masters] {
        lassign $entry label master
        set width [expr {[$master getWidth] / $dbu}]
        if {$used + $width > $row_width && $used > 0} {
          incr slot
          if {$slot >= [llength $by_distance]} {
            error "spares: window $i,$j has too few rows for $name"
          }
          lassign [lindex $by_distance $slot] distance row_x row_y row_orient
          set used 0.0
        }
        set x [expr {round(($row_x + $used) / $site_width) * $site_width}]
        set used [expr {$used + $width}]

        # Make each tie cell as the previous one reaches its load limit
        if {$label eq "tie_0"} {
          continue
        }
        set inst [odb::dbInst_create $block $master ${name}_$label]
        $inst setOrient $row_orient
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($row_y * $dbu)}]
        $inst setPlacementStatus PLACED
        incr cells
        set is_flop [expr {[$master findMTerm SI] ne "NULL"}]
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          set pin [$mterm getName]
          if {$is_flop && $pin eq "CLK"} {
            $iterm connect $clock_net
            continue
          }
          if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} {
            continue
          }
          if {$is_flop && $pin in {SE SI}} {
            continue
          }
          if {$tie_users >= $tie_loads} {
            set tie [odb::dbInst_create $block $tie_master ${name}_tie_$tie_count]
            set tie_net [odb::dbNet_create $block ${name}_low_$tie_count]
            [$tie findITerm $tie_output] connect $tie_net
            $tie setOrient $row_orient
            $tie setLocation [expr {round($x * $dbu)}] [expr {round($row_y * $dbu)}]
            $tie setPlacementStatus PLACED
            $tie setDoNotTouch 1
            lappend tie_nets $tie_net
            incr tie_count
            incr ties
            set tie_users 0
          }
          $iterm connect $tie_net
          incr tie_users
        }
        if {$is_flop} {
          incr flops
        } else {
          $inst setDoNotTouch 1
        }
      }
      foreach net $tie_nets {
        $net setDoNotTouch 1
      }
      puts [format "spares: %s at %.2f, %.2f um in window %d,%d, %d tie cells" $name \
        [expr {[lindex $by_distance 0 1] + $row_width / 2.0}] [lindex $by_distance 0 2] $i $j $tie_count]
      incr group
    }
  }
  puts "spares: $group groups, [expr {$cells + $ties}] cells ($flops flops, $ties tie cells)"
}

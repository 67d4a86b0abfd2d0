# Pin ordering and edge placement

# List the signal ports of each group, lane by lane.
# A group's lane count is the width of its first *_valid bus, so that bit k of every bus of lane k stays together.
proc order_ports {groups} {
  set block [ord::get_db_block]
  set taken {}
  set ordered {}
  foreach group $groups {
    set buses {}
    foreach pattern $group {
      foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND} || [dict exists $taken $name]} {
          continue
        }
        if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
        } else {
          set bus $name
          set bit 0
        }
        if {[string match $pattern $bus]} {
          dict set taken $name 1
          dict lappend buses $bus [list $bit $name]
        }
      }
    }
    set lanes 1
    dict for {bus bits} $buses {
      if {[string match *_valid $bus]} {
        set lanes [llength $bits]
        break
      }
    }
    set members {}
    set bus_index 0
    dict for {bus bits} $buses {
      set width [llength $bits]
      set per_lane [expr {max(1, $width / $lanes)}]
      foreach entry $bits {
        lassign $entry bit name
        lappend members [list [expr {$bit / $per_lane}] $bus_index $bit $name]
      }
      incr bus_index
    }
    foreach member [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $members]]] {
      lappend ordered [lindex $member 3]
    }
  }
  return $ordered
}

# Stop if any signal port is left without a placed pin
proc check_pins_placed {} {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set placed 0
    foreach bpin [$bterm getBPins] {
      if {[$bpin getPlacementStatus] in {PLACED FIRM LOCKED COVER}} {
        set placed 1
      }
    }
    if {!$placed} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing] > 0} {
    error "[llength $missing] ports in no pin group, such as [lrange $missing 0 4]"
  }
}

# Snap a coordinate in um to the nearest track of a layer, in um
proc snap_to_track {layer_name position direction} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set coordinates [expr {$direction eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set target [expr {round($position * $dbu)}]
  set index [lsearch -integer -bisect $coordinates $target]
  set best [lindex $coordinates [expr {max(0, $index)}]]
  if {$index + 1 < [llength $coordinates]} {
    set next [lindex $coordinates [expr {$index + 1}]]
    if {abs($next - $target) < abs($best - $target)} {
      set best $next
    }
  }
  return [expr {double($best) / $dbu}]
}

# Spread ports evenly along one edge between two coordinates, cycling through the layers.
# Edges south and north run in x, west and east in y.
proc place_edge_pins {ports edge start end layers depth} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_width [expr {double([$die xMax]) / $dbu}]
  set die_height [expr {double([$die yMax]) / $dbu}]
  set count [llength $ports]
  if {$count == 0} {
    return
  }
  set step [expr {($end - $start) / $count}]
  set index 0
  foreach name $ports {
    set layer_name [lindex $layers [expr {$index % [llength $layers]}]]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set width [expr {double([$layer getWidth]) / $dbu}]
    set position [expr {$start + ($index + 0.5) * $step}]
    switch $edge {
      south {
        set location [list [snap_to_track $layer_name $position x] [expr {$depth / 2}]]
        set size [list $width $depth]
      }
      north {
        set location [list [snap_to_track $layer_name $position x] [expr {$die_height - $depth / 2}]]
        set size [list $width $depth]
      }
      west {
        set location [list [expr {$depth / 2}] [snap_to_track $layer_name $position y]]
        set size [list $depth $width]
      }
      east {
        set location [list [expr {$die_width - $depth / 2}] [snap_to_track $layer_name $position y]]
        set size [list $depth $width]
      }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
  puts [format "pins: %d on the %s edge from %.3f to %.3f um on %s" $count $edge $start $end $layers]
}

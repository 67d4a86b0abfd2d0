# Block views and clock tree queries

# Read kit, tile and SRAM views at the slow and fast corners
# The SRAM has a typical view only, which serves both corners under the SDC's derate.
proc read_block_views {} {
  read_corner_views {slow fast}
  read_lef $::tile_lef
  read_lef $::sram_lef
  foreach corner {slow fast} {
    read_liberty -corner $corner [dict get $::tile_libs $corner]
    read_liberty -corner $corner $::sram_lib
  }
}

# Return the nets at the bottom of a buffered clock net, those that reach a cell other than a buffer
proc clock_leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || ![regexp {^BUF} [$master getName]]} {
        set leaf 1
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
    if {$leaf} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Return the driving instance of a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Print the spread of clk arrivals at the spine registers and at the tile and SRAM clock pins
# A pin's arrival property is the latest over the loaded corners (slow) or the earliest (fast).
proc report_clock_arrivals {} {
  set macro_pins [get_pins -of_objects [get_cells -filter "ref_name == $::tile_master || ref_name == $::sram_master"]]
  set spine_pins {}
  foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
    if {[get_property [get_property $pin instance] ref_name] ni [list $::tile_master $::sram_master]} {
      lappend spine_pins $pin
    }
  }
  set groups [dict create \
    "spine registers" $spine_pins \
    "tile clock pins" [filter_clock_pins $macro_pins $::tile_master] \
    "SRAM clock pins" [filter_clock_pins $macro_pins $::sram_master]]
  set lines {}
  dict for {group pins} $groups {
    foreach {corner side} {slow max fast min} {
      set arrivals {}
      foreach pin $pins {
        if {![pin_on_clock $pin clk]} {
          continue
        }
        lappend arrivals [get_property $pin arrival_${side}_rise]
      }
      if {[llength $arrivals] == 0} {
        error "no clk arrivals at the $group"
      }
      set arrivals [lsort -real $arrivals]
      set earliest [lindex $arrivals 0]
      set latest [lindex $arrivals end]
      lappend lines [format "clock arrival %s %s: %d pins, %.1f to %.1f ps, spread %.1f ps" \
        $corner $group [llength $arrivals] $earliest $latest [expr {$latest - $earliest}]]
    }
  }
  foreach line $lines {
    puts $line
  }
  return $lines
}

# Keep the clock pins of one master
proc filter_clock_pins {pins master} {
  set kept {}
  foreach pin $pins {
    if {[get_property $pin is_clock] && [get_property [get_property $pin instance] ref_name] eq $master} {
      lappend kept $pin
    }
  }
  return $kept
}

# Tell whether a clock reaches a pin under the present case analysis
proc pin_on_clock {pin clock_name} {
  foreach clock [get_property $pin clocks] {
    if {[get_name $clock] eq $clock_name} {
      return 1
    }
  }
  return 0
}

# Print setup and hold slack of each corner
proc report_block_timing {} {
  foreach corner {slow fast} {
    foreach {check side} {setup max hold min} {
      puts [format "worst slack %s %s: %.1f ps, tns %.1f ps" $check $corner \
        [worst_slack -$side -corner $corner] [total_negative_slack -$side -corner $corner]]
    }
  }
}

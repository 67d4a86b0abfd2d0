# Corners and checks of the closing stages

# Cell libraries of one process corner (SS, TT or FF), every flavour
proc corner_libs {process} {
  set libs {}
  foreach vt {LVT RVT SLVT} {
    lappend libs \
      $::lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz \
      $::lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz \
      $::lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz \
      $::lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib \
      $::lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
  }
  return $libs
}

# Read kit views with the Liberty of each named corner: slow (SS), typical (TT) or fast (FF)
# A single corner is read without define_corners, so that a timing view holds that corner alone.
proc read_corner_views {corners} {
  set process {slow SS typical TT fast FF}
  source $::platform_dir/liberty_suppressions.tcl
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    foreach lib [corner_libs [dict get $process $corner]] {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $lib
      } else {
        read_liberty $lib
      }
    }
  }
}

# Drop the congestion markers of earlier global routes
proc clear_overflow {} {
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
  }
}

# Count the gcell edges that the last global route left over capacity
proc count_overflow {} {
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category eq "NULL"} {
    return 0
  }
  return [$category getMarkerCount]
}

# Buffers that fan a net out, each with its level below the net's driver
proc fanout_buffers {net {level 1}} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]]} {
      continue
    }
    lappend found [list [$inst getName] $level]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[fanout_buffers [$output getNet] [expr {$level + 1}]]
      }
    }
  }
  return $found
}

# Drive the given pins by bins of a grid over the core, with new buffers of at most the given fanout
# Pins are odb instance terminals; the input terminals of the new buffers are returned.
proc buffer_by_grid {iterms bins fanout cell name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set bin_width [expr {double([$core dx]) / $bins}]
  set bin_height [expr {double([$core dy]) / $bins}]
  set groups [dict create]
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set column [expr {min($bins - 1, int(($x - [$core xMin]) / $bin_width))}]
    set row [expr {min($bins - 1, int(($y - [$core yMin]) / $bin_height))}]
    dict lappend groups "$column $row" [list $x $y $iterm]
  }
  set inputs {}
  dict for {bin members} $groups {
    set members [lsort -integer -index 0 $members]
    set count [expr {int(ceil(double([llength $members]) / $fanout))}]
    set size [expr {int(ceil(double([llength $members]) / $count))}]
    for {set first 0} {$first < [llength $members]} {incr first $size} {
      set group [lrange $members $first [expr {$first + $size - 1}]]
      set x [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 0}]] / double([llength $group]) / $dbu}]
      set y [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 1}]] / double([llength $group]) / $dbu}]
      set pins [lmap member $group {
        set iterm [lindex $member 2]
        get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }]
      set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
        -buffer_name $name -net_name $name]
      foreach iterm [[$block findInst [get_name $buffer]] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
    }
  }
  return $inputs
}

# Replace a scan enable tree that placement's repair left as a chain by a grid tree
# The functional SDC holds scan_en by case analysis, so no repair sees these nets under it.
# read_sdc adds to the constraints in force, which is why the case analysis is lifted by hand.
proc rebuild_scan_enable_tree {depth_limit leaf_bins leaf_fanout leaf_cell branch_bins branch_fanout branch_cell
                               root_cell shift_sdc sdc} {
  set block [ord::get_db_block]
  set chain [fanout_buffers [[$block findBTerm scan_en] getNet]]
  set depth [tcl::mathfunc::max 0 {*}[lmap entry $chain {lindex $entry 1}]]
  puts "scan_en: $depth buffer levels, [llength $chain] buffers"
  if {$depth <= $depth_limit} {
    return
  }
  remove_buffers {*}[lmap entry $chain {lindex $entry 0}]
  set loads [[[$block findBTerm scan_en] getNet] getITerms]
  set leaves [buffer_by_grid $loads $leaf_bins $leaf_fanout $leaf_cell scan_en_leaf]
  set branches [buffer_by_grid $leaves $branch_bins $branch_fanout $branch_cell scan_en_branch]
  insert_buffer -buffer_cell $root_cell -net [get_nets -of_objects [get_ports scan_en]] \
    -buffer_name scan_en_root -net_name scan_en_root

  # Repair slew on the tree under the shift constraints
  read_sdc $shift_sdc
  unset_case_analysis [get_ports scan_en]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  repair_design
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  set chain [fanout_buffers [[$block findBTerm scan_en] getNet]]
  set depth [tcl::mathfunc::max 0 {*}[lmap entry $chain {lindex $entry 1}]]
  puts "scan_en: rebuilt as $depth buffer levels, [llength $chain] buffers, [llength $loads] loads"
  if {$depth > $depth_limit} {
    error "the scan enable tree still has $depth levels"
  }
}

# Setup and hold slack of a mode at each corner, as lines of a summary
proc timing_summary {mode corners} {
  set lines {}
  foreach corner $corners {
    foreach {check side} {setup max hold min} {
      lappend lines [format "%s %s %s: wns %.1f ps, tns %.1f ps" $mode $check $corner \
        [worst_slack -$side -corner $corner] [total_negative_slack -$side -corner $corner]]
    }
  }
  return $lines
}

# Write the slew, capacitance and fanout violators to a file and count them
proc electrical_violations {file} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
  set report [open $file]
  set count [regexp -all -line {\(VIOLATED\)} [read $report]]
  close $report
  return $count
}

# Data ports whose net meets a cell other than a buffer or an inverter on the port's side
proc unbuffered_ports {} {
  set data_ports [lmap port [concat [all_inputs -no_clocks] [all_outputs]] {get_name $port}]
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] ni $data_ports} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inward [expr {[$bterm getIoType] eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
      if {$inward && ![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        lappend found $bterm
        break
      }
    }
  }
  return $found
}

# Return the centre of a pin in microns
proc pin_location {pin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set name [get_full_name $pin]
  set separator [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$separator - 1}]]]
  set box [[$inst findITerm [string range $name [expr {$separator + 1}] end]] getBBox]
  return [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
}

# Split each net that breaks a slew limit with one buffer, returning the new buffers
# A net whose driver or several loads are late is buffered at its driver, and one with a single
# late load halfway from the driver to that load.
proc buffer_slew_violators {cell} {
  with_output_to_variable text {report_check_types -max_slew -violators}
  set late [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      puts "slew: $name is no single pin, left as it is"
      continue
    }
    dict lappend late [get_full_name [get_nets -of_objects $pin]] $pin
  }
  set buffers {}
  dict for {net pins} $late {
    set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
    if {[llength $driver] != 1} {
      puts "slew: $net has no single driving pin, left as it is"
      continue
    }
    set start [pin_location $driver]
    set loads {}
    foreach pin $pins {
      if {[get_property $pin direction] ne "output"} {
        lappend loads $pin
      }
    }
    if {[llength $loads] == 1 && [llength $pins] == 1} {
      set end [pin_location [lindex $loads 0]]
      set location [list [expr {([lindex $start 0] + [lindex $end 0]) / 2}] \
        [expr {([lindex $start 1] + [lindex $end 1]) / 2}]]
      lappend buffers [get_name [insert_buffer -buffer_cell $cell -load_pins $loads -location $location \
        -buffer_name slew_buffer -net_name slew_net]]
    } else {
      set location $start
      lappend buffers [get_name [insert_buffer -buffer_cell $cell -net $net -location $location \
        -buffer_name slew_buffer -net_name slew_net]]
    }
    puts [format "slew: %s split by a buffer at (%.1f, %.1f) um" $net {*}$location]
  }
  return $buffers
}

# Give the cut layers the kit's via resistances, which its technology LEF lacks, then extract
# Without them a long detour through stacked vias read up to 100 ps less slew than sign-off's.
proc extract_routed {spef} {
  set tech [ord::get_db_tech]
  set rc [open $::platform_dir/setRC.tcl]
  foreach line [split [read $rc] "\n"] {
    if {[regexp {^set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
      [$tech findLayer $via] setResistance [expr {$kilohms * 1000.0}]
    }
  }
  close $rc
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
}

# Buffer the nets over the ECO's slew limit on the routed database and route them again
# Only the new buffers move in legalization. The wires of every net whose pins changed are
# destroyed, so that the incremental global route and the detailed router redo just those.
proc eco_slew_round {limit cell fill report_dir} {
  set block [ord::get_db_block]
  set_max_transition $limit [current_design]
  remove_fillers
  global_route -start_incremental
  set buffers [buffer_slew_violators $cell]
  set new_insts [lmap name $buffers {$block findInst $name}]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $buffers [$inst getName]] < 0} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_connect
  global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
  detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
  filler_placement $fill
  global_connect
  check_placement
  return [llength $buffers]
}

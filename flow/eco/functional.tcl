# Functional ECO on the released block

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/closing.tcl
source $flow_dir/top/settings.tcl
source $flow_dir/top/closure_settings.tcl
source $flow_dir/top/closing.tcl
set release_db $::env(ECO_RELEASE_DB)
set edits_file $::env(ECO_EDITS)

# Load the released block at both corners, tiles included
read_block_views
read_db $release_db
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_wire_values
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set report_dir $build_dir/reports
file mkdir $report_dir
set block [ord::get_db_block]
set db [ord::get_db]

# Record where every released cell stands
set released {}
foreach inst [$block getInsts] {
  dict set released [$inst getName] [list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
}

# Edit commands of the patch
proc eco_find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc eco_find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc eco_create_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "eco: net $name exists already"
  }
  odb::dbNet_create $::block $name
}

proc eco_create_inst {name master_name} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  odb::dbInst_create $::block $master $name
}

proc eco_connect {inst_name pin net_name} {
  set iterm [[eco_find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    error "eco: $inst_name/$pin is connected already"
  }
  $iterm connect [eco_find_net $net_name]
}

proc eco_disconnect {inst_name pin} {
  [[eco_find_inst $inst_name] findITerm $pin] disconnect
}

proc eco_remove_inst {name} {
  odb::dbInst_destroy [eco_find_inst $name]
}

proc eco_remove_net {name} {
  set net [eco_find_net $name]
  if {[llength [$net getITerms]] > 0 || [llength [$net getBTerms]] > 0} {
    error "eco: net $name still has pins"
  }
  odb::dbNet_destroy $net
}

# Take out the fill, and open the global routes for change
remove_fillers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
global_route -start_incremental

# Apply the patch
source $edits_file
puts "eco: [llength $eco_new_instances] cells added, [llength $eco_touched_nets] nets touched by the patch"
global_connect

# Start each new cell at the centre of the placed cells it connects to
# Four passes let cells that connect only to other new cells follow them.
foreach pass {1 2 3 4} {
  foreach name $eco_new_instances {
    set inst [$block findInst $name]
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[dict exists $released [$other_inst getName]] || [$other_inst isPlaced]} {
          lassign [$other_inst getLocation] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
      foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $inst setPlacementStatus PLACED
    }
  }
}
foreach name $eco_new_instances {
  if {![[$block findInst $name] isPlaced]} {
    error "eco: $name connects to nothing placed"
  }
}

# Hold every released cell in its place and size, and every released net that the patch leaves alone
# The repair legalizes as it goes, so the cells are locked before it and not only before detailed_placement.
# Released paths are timed here on estimated wires, so the repair must not buffer their nets.
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]]} {
    $inst setDoNotTouch 1
    if {[$inst getPlacementStatus] ne "LOCKED"} {
      lappend held $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
}
set touched {}
foreach name $eco_touched_nets {
  dict set touched $name 1
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" && ![dict exists $touched [$net getName]]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}

# Size and buffer the new logic alone
# The setup margin covers the step from estimated to extracted wires, which cost the new logic about 50 ps.
set eco_setup_margin 100
estimate_parasitics -placement
report_block_timing
repair_design
repair_timing -setup -hold -skip_pin_swap -setup_margin $eco_setup_margin -hold_margin $hold_margin
estimate_parasitics -placement
report_block_timing
foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]]} {
    $inst setDoNotTouch 0
  } elseif {[lsearch -exact $eco_new_instances [$inst getName]] < 0} {
    lappend eco_new_instances [$inst getName]
  }
}
puts "eco: [llength $eco_new_instances] cells added after repair"
set channel [open $build_dir/eco_cells.txt w]
puts $channel [join $eco_new_instances "\n"]
close $channel

# Legalize the new cells only, and release the held cells
detailed_placement
foreach {inst status} $held {
  $inst setPlacementStatus $status
}
check_placement

# Report any released cell that moved
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $released $name] && [lrange [dict get $released $name] 1 2] ne [$inst getLocation]} {
    incr moved
    puts "eco: released cell $name moved from [lrange [dict get $released $name] 1 2] to [$inst getLocation]"
  }
}
puts "eco: $moved released cells moved"

# Reroute the nets whose pins changed
set rerouted 0
foreach name $eco_touched_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
foreach name $eco_new_instances {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
}
puts "eco: $rerouted routed nets opened"
clear_overflow
global_route -end_incremental -congestion_report_file $report_dir/functional_congestion.rpt
set overflow [count_overflow]
puts "global route overflow: $overflow gcell edges after the patch"
if {$overflow > 0} {
  error "global routing left $overflow gcell edges over capacity, see $report_dir/functional_congestion.rpt"
}
detailed_route -output_drc $report_dir/functional_drc.rpt -verbose 1
set antenna_nets [check_antennas -report_file $report_dir/functional_antenna.rpt]
puts "antenna: $antenna_nets nets over the ratio after the patch"

# Fill the rows again and connect the fill
filler_placement $fill_cells
global_connect
check_placement
drt::check_drc -output_file $report_dir/functional_check.rpt
set check_report [open $report_dir/functional_check.rpt]
set violations [regexp -all -line {^violation type:} [read $check_report]]
close $check_report
puts "router violations: $violations"

# Time the patched block on estimated wires of the new routes
estimate_parasitics -global_routing
report_block_timing
save_stage $build_dir functional

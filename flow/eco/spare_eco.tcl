# Metal-only ECO with the spare cells

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/closing.tcl
source $flow_dir/top/settings.tcl
source $flow_dir/top/closure_settings.tcl
source $flow_dir/top/closing.tcl
set release_db $::env(ECO_RELEASE_DB)
source $::env(ECO_PLAN)

# Load the released block at both corners, tiles included
read_block_views
read_db $release_db
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_wire_values
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set report_dir $build_dir/reports
file mkdir $report_dir
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Record every released cell with its master, place and orientation, fill included
set released {}
foreach inst [$block getInsts] {
  dict set released [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# A net is a tie net when a tie cell drives it
proc is_tie_net {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# A spare is free while every data input is tied and a gate's output is open
proc spare_is_free {inst} {
  set is_flop [expr {[[$inst getMaster] findMTerm SI] ne "NULL"}]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$mterm getName]
    if {$is_flop && $pin in {CLK SE SI QN}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[$iterm getNet] ne "NULL"} {
        return 0
      }
    } elseif {![is_tie_net [$iterm getNet]]} {
      return 0
    }
  }
  return 1
}

# List the free spares by kind
set free_spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match TIE* [[$inst getMaster] getName]] && [spare_is_free $inst]} {
    dict lappend free_spares [[$inst getMaster] getName] $inst
  }
}
dict for {master insts} $free_spares {
  puts "eco: [llength $insts] free spares of $master"
}

# Choose the nearest free spare of each kind, in the order of the plan
set chosen {}
set touched {}
foreach step $eco_plan {
  lassign $step cell kind output near inputs moves
  set sum_x 0
  set sum_y 0
  foreach item $near {
    lassign [split $item :] type name
    if {$type eq "cell"} {
      lassign [inst_centre [dict get $chosen $name]] x y
    } else {
      lassign [inst_centre [find_inst [string range $item 5 end]]] x y
    }
    incr sum_x $x
    incr sum_y $y
  }
  set anchor [list [expr {$sum_x / [llength $near]}] [expr {$sum_y / [llength $near]}]]
  set master ${kind}_ASAP7_75t_R
  set best ""
  foreach inst [dict get $free_spares $master] {
    if {$best eq "" || [distance [inst_centre $inst] $anchor] < [distance [inst_centre $best] $anchor]} {
      set best $inst
    }
  }
  if {$best eq ""} {
    error "eco: no free spare $master for $cell"
  }
  dict set free_spares $master [lsearch -all -inline -not -exact [dict get $free_spares $master] $best]
  dict set chosen $cell $best
  puts [format "eco: %s takes %s, %.1f um from its anchor" $cell [$best getName] \
    [expr {[distance [inst_centre $best] $anchor] / $dbu}]]
}

# Note the nets that the moved register pins hold before any edit
set old_nets {}
foreach step $eco_plan {
  lassign $step cell kind output near inputs moves
  foreach input $inputs {
    if {[lindex $input 1] eq "old"} {
      lassign $input pin type name inst_pin
      set net [[[find_inst $name] findITerm $inst_pin] getNet]
      dict set old_nets "$name/$inst_pin" $net
    }
  }
}

# Open the global routes for change
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
global_route -start_incremental

# Release the chosen spares and their tie nets for the edits
dict for {cell inst} $chosen {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[is_tie_net [$iterm getNet]]} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
}

# Give each gate's output a net of its own; a flop keeps its output net, which feeds its chain
set output_nets {}
foreach step $eco_plan {
  lassign $step cell kind output near inputs moves
  set inst [dict get $chosen $cell]
  set iterm [$inst findITerm $output]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create $block eco_$cell]
    $iterm connect $net
  }
  dict set output_nets $cell [$iterm getNet]
  dict set touched [[$iterm getNet] getName] 1
}

# Move the spare inputs off their tie nets onto the functional nets
foreach step $eco_plan {
  lassign $step cell kind output near inputs moves
  set inst [dict get $chosen $cell]
  set centre [inst_centre $inst]
  foreach input $inputs {
    set pin [lindex $input 0]
    set type [lindex $input 1]
    if {$type eq "cell"} {
      set net [dict get $output_nets [lindex $input 2]]
    } elseif {$type eq "old"} {
      set net [dict get $old_nets "[lindex $input 2]/[lindex $input 3]"]
    } else {
      # Tap the copy of the signal that lies nearest
      set net ""
      set nearest 0
      foreach name [lrange $input 2 end] {
        set candidate [$block findNet $name]
        if {$candidate eq "NULL"} {
          error "eco: no net $name"
        }
        foreach iterm [$candidate getITerms] {
          set length [distance [inst_centre [$iterm getInst]] $centre]
          if {$net eq "" || $length < $nearest} {
            set net $candidate
            set nearest $length
          }
        }
      }
    }
    set iterm [$inst findITerm $pin]
    set tie [$iterm getNet]
    if {![is_tie_net $tie]} {
      error "eco: [$inst getName]/$pin is not tied"
    }
    $iterm disconnect
    $iterm connect $net
    dict set touched [$tie getName] 1
    dict set touched [$net getName] 1
    puts "eco: [$inst getName]/$pin from [$tie getName] to [$net getName]"
  }
}

# Move the register pins onto the new outputs
set moves_file [open $build_dir/eco_moves.txt w]
foreach step $eco_plan {
  lassign $step cell kind output near inputs moves
  foreach move $moves {
    lassign $move name pin
    set iterm [[find_inst $name] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [dict get $output_nets $cell]
    dict set touched [$old getName] 1
    puts "eco: $name/$pin from [$old getName] to [[dict get $output_nets $cell] getName]"
    puts $moves_file "$name $pin [$old getName] [[dict get $output_nets $cell] getName]"
  }
}
close $moves_file

# Hold the used spares and the tie nets again
dict for {cell inst} $chosen {
  $inst setDoNotTouch 1
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[is_tie_net $net]} {
    $net setDoNotTouch 1
  }
}

# List the used spares and the touched nets
set channel [open $build_dir/eco_spares.txt w]
dict for {cell inst} $chosen {
  lassign [inst_centre $inst] x y
  puts $channel [format "%s %s %s %.2f %.2f" $cell [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / $dbu}] [expr {$y / $dbu}]]
}
close $channel
set channel [open $build_dir/eco_registers.txt w]
foreach step $eco_plan {
  lassign $step cell kind
  if {[[[dict get $chosen $cell] getMaster] findMTerm SI] ne "NULL"} {
    puts $channel "[[dict get $chosen $cell] getName] $cell"
  }
}
close $channel
set channel [open $build_dir/eco_nets.txt w]
puts $channel [join [lsort [dict keys $touched]] "\n"]
close $channel
puts "eco: [dict size $chosen] spares rewired, [dict size $touched] nets touched"

# Destroy the wires of the touched nets and route them again
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
clear_overflow
global_route -end_incremental -congestion_report_file $report_dir/spare_congestion.rpt
set overflow [count_overflow]
puts "global route overflow: $overflow gcell edges after the edits"
if {$overflow > 0} {
  error "global routing left $overflow gcell edges over capacity, see $report_dir/spare_congestion.rpt"
}
set antenna_nets [check_antennas -report_file $report_dir/spare_antenna_global.rpt]
puts "antenna: $antenna_nets nets over the ratio on the global routes"
if {$antenna_nets > 0} {
  repair_antennas -jumper_only
}
detailed_route -output_drc $report_dir/spare_drc.rpt -verbose 1
set antenna_nets [check_antennas -report_file $report_dir/spare_antenna.rpt]
puts "antenna: $antenna_nets nets over the ratio after the edits"
drt::check_drc -output_file $report_dir/spare_check.rpt
set check_report [open $report_dir/spare_check.rpt]
set violations [regexp -all -line {^violation type:} [read $check_report]]
close $check_report
puts "router violations: $violations"

# Compare every cell with the release
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $released $name]} {
    puts "eco: cell $name was added"
    incr changed
  } elseif {[dict get $released $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    puts "eco: cell $name changed from [dict get $released $name]"
    incr changed
  }
}
if {[llength [$block getInsts]] != [dict size $released]} {
  puts "eco: [expr {[dict size $released] - [llength [$block getInsts]]}] cells fewer than the release"
  incr changed
}
puts "eco: $changed cells added, removed, moved or resized"
if {$changed > 0} {
  error "eco: the base layers changed"
}

# Time the edited block on its extracted wires
extract_routed $build_dir/spare.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/spare.spef
}
report_block_timing
save_stage $build_dir final

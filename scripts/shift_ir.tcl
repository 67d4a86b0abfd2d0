# Shift-mode static drop of one level

set level $::env(SHIFT_IR_LEVEL)
set work_dir $::env(SHIFT_IR_DIR)
set supply $::env(SHIFT_IR_SUPPLY)
set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source $flow_dir/common.tcl
source $flow_dir/closing.tcl
set_thread_count $::env(SHIFT_IR_THREADS)
file mkdir $work_dir

# Read the views and the routed database
# Both corners are read as in the final reports, so that the slow one has its name, and the drop is taken there.
if {$level eq "block"} {
  source $flow_dir/top/settings.tcl
  source $flow_dir/top/closure_settings.tcl
  source $flow_dir/top/closing.tcl
  read_block_views
} else {
  read_corner_views {slow fast}
}
read_db $::env(SHIFT_IR_DB)
set block [ord::get_db_block]
puts "shift_ir: read $::env(SHIFT_IR_DB), [llength [$block getInsts]] instances"

# Read the shift constraints on the built clock trees, then the parasitics
# The SPEF follows the SDC, because loads set after it are timed wrongly.
set ::clock_tree_built 1
read_sdc $::env(SHIFT_IR_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(SHIFT_IR_SPEF)

# List the pins of every net
# The testbench dumps nets, while read_vcd annotates only the pins that a dump names, so the dump is
# rewritten with each net's signal given to the pins on it.
set pin_map_file $work_dir/pins.tsv
set pin_map [open $pin_map_file w]
set pin_count 0
foreach net [get_nets *] {
  if {[[$block findNet [get_full_name $net]] getSigType] in {POWER GROUND}} {
    continue
  }
  set names [list [get_full_name $net]]
  foreach pin [get_pins -quiet -of_objects $net] {
    lappend names [get_full_name $pin]
    incr pin_count
  }
  puts $pin_map [join $names "\t"]
}
close $pin_map
puts "shift_ir: $pin_count pins listed in $pin_map_file"

# Pass the clock ports with their periods in seconds
set clock_options {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property $source is_port]} {
      lappend clock_options --clock [get_full_name $source]=[sta::time_ui_sta [get_property $clock period]]
    }
  }
}

# Rewrite the dump and read it
set activity $work_dir/activity.vcd
puts [exec {*}$::env(SHIFT_IR_REWRITE) --vcd $::env(SHIFT_IR_VCD) --scope $::env(SHIFT_IR_SCOPE) \
  --pins $pin_map_file --out $activity {*}$clock_options]
read_vcd -scope $::env(SHIFT_IR_SCOPE) $activity
with_output_to_variable annotation {report_activity_annotation}
if {![regexp -line {^vcd\s+(\d+)} $annotation -> annotated]} {
  set annotated 0
}
puts "shift_ir: annotated $annotated pins of $pin_count on nets, ports included"

# Report the shift power
report_power -corner slow -digits 4 > $work_dir/power.rpt
with_output_to_variable power_report {report_power -corner slow -digits 4}
foreach group {Sequential Combinational Clock Macro Total} {
  if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $power_report -> watts]} {
    error "report_power has no $group line"
  }
  puts "shift_ir: power $group $watts W"
}

# Give the tiles and SRAMs their power
# Their timing views carry no shift power, so each tile takes the tile's own shift power and each
# SRAM the specification's figure.
if {$level eq "block"} {
  set macro_power [dict create $tile_master $::env(SHIFT_IR_TILE_POWER) $sram_master $::env(SHIFT_IR_SRAM_POWER)]
  set macro_count [dict create $tile_master 0 $sram_master 0]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_power $master]} {
      set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master] -corner slow
      dict incr macro_count $master
    }
  }
  dict for {master count} $macro_count {
    puts [format "shift_ir: macros %s %d at %.3e W" $master $count [dict get $macro_power $master]]
  }

  # The kit gives M8 and M9 no resistance, and the drop analysis stops without one
  set_layer_rc -layer M8 -resistance $m8_resistance
  set_layer_rc -layer M9 -resistance $m9_resistance
}

# Analyze each rail and find the worst pin of each kind
# The block is fed at its bumps. The tile gets no source file, so the analysis feeds it at its own M6 supply pins.
foreach net {VDD VSS} {
  set voltage_file $work_dir/ir_$net.csv
  if {$level eq "block"} {
    analyze_power_grid -net $net -corner slow -vsrc $::env(SHIFT_IR_BUMPS)/bumps_$net.csv \
      -voltage_file $voltage_file -error_file $work_dir/grid_$net.rpt
  } else {
    set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}] -corner slow
    analyze_power_grid -net $net -corner slow -voltage_file $voltage_file -error_file $work_dir/grid_$net.rpt
  }
  set worst [dict create]
  set voltages [open $voltage_file]
  gets $voltages
  while {[gets $voltages line] >= 0} {
    set fields [split $line ","]
    set voltage [string trim [lindex $fields end]]
    if {[llength $fields] < 6 || ![string is double -strict $voltage]} {
      error "$voltage_file: cannot read the line $line"
    }
    set name [lindex $fields 0]
    set master [[[$block findInst $name] getMaster] getName]
    set kind [expr {$level eq "block" && $master eq $tile_master ? "tile" :
                    $level eq "block" && $master eq $sram_master ? "sram" : "cell"}]
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    if {![dict exists $worst $kind] || $drop > [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $drop $name]
    }
  }
  close $voltages
  dict for {kind found} $worst {
    puts [format "shift_ir: drop %s %s %.3e V at %s" $net $kind {*}$found]
  }
}
puts "shift_ir: done"

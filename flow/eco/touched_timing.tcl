# Timing through the nets that the spare-cell ECO touched

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/closing.tcl
source $flow_dir/top/settings.tcl
source $flow_dir/top/closure_settings.tcl
source $flow_dir/top/closing.tcl
set nets_file [file join [file dirname $::env(ECO_SPARES)] eco_nets.txt]
set out_file $::env(ECO_TIMING_OUT)

# Load the block at both corners with its own extracted wires
read_block_views
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_wire_values
set scratch [file join [file dirname $out_file] [file rootname [file tail $out_file]].spef]
extract_routed $scratch
foreach corner {slow fast} {
  read_spef -corner $corner $scratch
}
report_block_timing

# Worst slack of the paths through a net, or n/a where none is timed
proc slack_through {net side corner} {
  with_output_to_variable report {
    report_checks -through $net -path_delay $side -corner $corner -format end
  }
  set found "n/a"
  foreach {match slack} [regexp -all -inline {(-?[0-9.]+) \((?:MET|VIOLATED)\)} $report] {
    if {$found eq "n/a" || $slack < $found} {
      set found $slack
    }
  }
  return $found
}

# Report each touched net that this block holds
set channel [open $out_file w]
foreach corner {slow fast} {
  puts $channel [format "design %s setup %.1f hold %.1f" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
set names [split [string trim [read [open $nets_file]]] "\n"]
set block [ord::get_db_block]
foreach name $names {
  set db_net [$block findNet $name]
  if {$db_net eq "NULL"} {
    puts $channel "net $name absent"
    continue
  }
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    puts $channel "net $name absent"
    continue
  }
  foreach corner {slow fast} {
    puts $channel "net $name $corner setup [slack_through $net max $corner] hold [slack_through $net min $corner]"
  }
}
close $channel
puts "touched timing: [llength $names] nets reported in $out_file"

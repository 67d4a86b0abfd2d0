# Flat timing of one mode at one corner

set top $::env(FLAT_TOP)
set report_dir $::env(FLAT_REPORT_DIR)
if {[info commands set_thread_count] ne ""} {
  set_thread_count $::env(FLAT_THREADS)
}

# Read the cell views
# Macro and cell LEFs are needed only where the netlist is linked into a database.
if {[info commands read_lef] ne ""} {
  foreach lef $::env(FLAT_LEFS) {
    read_lef $lef
  }
}
foreach lib $::env(FLAT_LIBERTY) {
  read_liberty $lib
}

# Read every level's netlist
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}

# Keep the hierarchy where the timer would flatten it, because read_spef -path needs the block's ports
if {[info commands read_lef] ne ""} {
  link_design -hier $top
} else {
  link_design $top
}
puts "flat: linked $top, [llength [get_cells -hierarchical *]] instances"

# Read the parasitics of each level
foreach {path spef} $::env(FLAT_SPEF) {
  if {$path eq "-"} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
  puts "flat: read $spef[expr {$path eq "-" ? "" : " for $path"}]"
}

# Count drivers without parasitics, leaving out outputs that drive nothing
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  error "the parasitic annotation report could not be read"
}
set unannotated 0
set unloaded 0
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {$net eq "" || ([get_pins -quiet -of_objects $net -filter "direction == input"] eq ""
                     && [get_ports -quiet -of_objects $net] eq "")} {
    incr unloaded
    continue
  }
  incr unannotated
  if {$unannotated <= 5} {
    puts "flat: no parasitics on [get_full_name $net], driven by $name"
  }
}
puts "flat: unannotated drivers $unannotated, $unloaded more that drive nothing"

# Read the mode's constraints on the built clock trees
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)

# Stop on a clock without a source
# A clock whose port or pin is missing from the netlist leaves its paths untimed, and the slack then reads as infinite.
foreach clock [all_clocks] {
  if {[llength [get_property $clock sources]] == 0} {
    error "clock [get_name $clock] has no source pin or port in $top"
  }
}
set_propagated_clock [all_clocks]
set clock_names {}
foreach clock [all_clocks] {
  lappend clock_names [get_name $clock]
}
puts "flat: clocks [lsort $clock_names]"

# Report slack
foreach {check side} {setup max hold min} {
  set wns [worst_slack -$side]
  set tns [total_negative_slack -$side]
  puts [format "flat: %s wns %.1f tns %.1f" $check $wns $tns]
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $report_dir/$check.rpt
}
report_check_types -max_slew -max_capacitance -violators > $report_dir/electrical.rpt
puts "flat: done"

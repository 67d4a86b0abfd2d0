# Tile routed timing and figures

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/closing.tcl
source $flow_dir/tile/settings.tcl
source $flow_dir/tile/closure_settings.tcl
source $flow_dir/report.tcl

# Load the routed tile at both corners
read_corner_views {slow fast}
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_wire_values
set report_dir $build_dir/reports
file mkdir $report_dir
set summary {}

# Count the router's violations, fill included
drt::check_drc -output_file $report_dir/final_drc.rpt
set check_report [open $report_dir/final_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $check_report]]
close $check_report
lappend summary "router violations: $violations"
lappend summary "global route overflow: [count_overflow] gcell edges"

# Extract the routed wires, or estimate them from the global routes
# The same rules serve both corners, because the kit has one set.
set extracted [expr {![catch {extract_routed $build_dir/final.spef} message]}]
if {!$extracted} {
  puts "extraction failed: $message"
  estimate_parasitics -global_routing
  lappend summary "parasitics: estimated from the global routes, as extraction failed"
} else {
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/final.spef
  }
  lappend summary "parasitics: extracted with rcx_patterns.rules and the kit's via resistances"
}

# Report the functional mode at both corners
lappend summary {*}[timing_summary func {slow fast}]
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $report_dir/final_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $report_dir/final_hold_fast.rpt
report_checks -path_delay min -corner slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $report_dir/final_hold_slow.rpt
lappend summary "func electrical violations: [electrical_violations $report_dir/final_electrical.rpt]"
report_worst_paths 10

# Report the tree with derates, uncertainty and CRPR
foreach corner {slow fast} {
  report_clock_skew -corner $corner
  with_output_to_variable text {report_clock_skew -corner $corner}
  if {[regexp {([-0-9.]+) setup skew} $text -> skew]} {
    lappend summary "setup skew $corner: $skew ps, with uncertainty, derates and CRPR"
  }
}

# Report shift mode, where scan_en is free
# read_sdc adds to the constraints in force, so the functional case analysis is lifted by hand,
# and the SPEF is read again because loads set after it are timed wrongly.
read_sdc $shift_sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
if {$extracted} {
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/final.spef
  }
}
lappend summary {*}[timing_summary shift {slow fast}]
report_checks -path_delay max -corner slow -through [get_ports scan_en] -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $report_dir/final_scan_enable.rpt
lappend summary "shift electrical violations: [electrical_violations $report_dir/final_electrical_shift.rpt]"

# Measure insertion delay and skew of the tree alone, without derates
set_timing_derate -early 1.0
set_timing_derate -late 1.0
foreach corner {slow fast} {
  with_output_to_variable text {report_clock_latency -corner $corner}
  if {![regexp {([-0-9.]+)\s+([-0-9.]+) latency} $text -> earliest latest]} {
    error "no clock latency at the $corner corner"
  }
  lappend summary [format "clock %s: insertion %.1f to %.1f ps, skew %.1f ps" \
    $corner $earliest $latest [expr {$latest - $earliest}]]
}

# Count cells and the area they fill, taps included, fill and decap left out
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set cell_count 0
set fill_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    incr fill_count
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
lappend summary [format "cells: %d placed, %d fill and decap" $cell_count $fill_count]
lappend summary [format "utilization: %.1f um2 of cells in %.1f um2 of rows, %.2f%%" \
  $cell_area $row_area [expr {100.0 * $cell_area / $row_area}]]

# Share of SLVT cells
lappend summary "vt mix: [exec python3 scripts/vt_mix.py $build_dir/final.def]"

# Write the summary
set summary_file [open $report_dir/final_summary.txt w]
foreach line $summary {
  puts $line
  puts $summary_file $line
}
close $summary_file
puts "saved $report_dir/final_summary.txt"

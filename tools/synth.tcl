# Synthesis of one level

# Read the words: level, output folder, threads and parameter overrides
set level [lindex $argv 0]
set out [lindex $argv 1]
set threads [lindex $argv 2]
set overrides [lrange $argv 3 end]
puts "synth: $level into $out with $threads threads $overrides"
file mkdir $out

# Read the slow-corner cell libraries
# The first file sets the units (ps, fF), so the SRAM's Liberty, which is in ns and pF, comes last.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach flavour {LVT RVT SLVT} {
    lappend libraries \
        $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
if {$level eq "baroque_iq"} {
    lappend libraries $lib_dir/fakeregfile_64x64.lib
}
foreach library $libraries {
    read_liberty $library
}

# Bar cells that the layout bars or that scan can't replace
# Flops map to DFFHQNx1..3 only, which the layout swaps for SDFHx1..3 (QN only, no reset).
# The smallest drive strengths are barred as in the layout's own list.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFLQN* DFFASRHQN* DHL* DLL* SDF*}

# Read the RTL
# The top takes the tile as a black box with the ports of its RTL.
set sources [lsort [glob rtl/tile/*.v]]
set blackboxes {}
if {$level eq "baroque_iq"} {
    set sources [concat [lsort [glob rtl/common/*.v]] $sources [lsort [glob rtl/spine/*.v]]]
    set blackboxes iq_tile
}
set options [list -top $level]
foreach box $blackboxes {
    lappend options -blackbox $box
}
foreach override $overrides {
    lappend options -parameter $override
}
read_rtl {*}$options $sources

# Record the inputs for the equivalence check
set channel [open $out/inputs.txt w]
puts $channel "top $level"
puts $channel "blackboxes $blackboxes"
puts $channel "parameters $overrides"
puts $channel "libraries $libraries"
puts $channel "sources $sources"
close $channel

# Keep registers as written
# Registers keep their names and polarity, and equal or constant ones stay, so that the
# netlist pairs with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $threads

# Read the functional constraints
read_sdc -read_dir /opt/signoff constraints/$level.func.sdc

# Synthesize
synthesize -stages $out/stages
report_results

# Count cells, flops and SLVT cells
set cells [get_cells *]
set flops [get_cells -filter "ref_name =~ DFF*" *]
set slvt [get_cells -filter "ref_name =~ *_ASAP7_75t_SL" *]
set share [expr {100.0 * [llength $slvt] / [llength $cells]}]
set summary [format "level %s\ncells %d\nflops %d\nslvt %d\nslvt_percent %.1f\nworst_slack_ps %.1f\n" \
    $level [llength $cells] [llength $flops] [llength $slvt] $share [worst_slack -max]]
puts -nonewline "synth: $summary"
set channel [open $out/summary.txt w]
puts -nonewline $channel $summary
close $channel

# Write the netlist
write_netlist $out/synth.v
report_cell_usage
puts "synth: wrote $out/synth.v"

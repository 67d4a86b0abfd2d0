# Synthesis of a module copy for an equivalence check

# Read the words: top, work folder, threads and parameter overrides
set top [lindex $argv 0]
set work [lindex $argv 1]
set threads [lindex $argv 2]
set overrides [lrange $argv 3 end]
puts "copy_synth: $top from $work/in/candidate with $threads threads $overrides"

# Read the slow RVT libraries
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach part {INVBUF_RVT_SS_nldm_220122.lib.gz SIMPLE_RVT_SS_nldm_211120.lib.gz AO_RVT_SS_nldm_211120.lib.gz
              OA_RVT_SS_nldm_211120.lib.gz SEQ_RVT_SS_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_$part
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFLQN* DFFASRHQN* DHL* DLL* SDF*}

# Read the copy
set options [list -top $top]
foreach override $overrides {
    lappend options -parameter $override
}
read_rtl {*}$options [lsort [glob $work/in/candidate/*.v]]

# Keep registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $threads

# Synthesize and write the netlist
synthesize -stages $work/in/stages
write_netlist $work/in/netlist.v
puts "copy_synth: wrote $work/in/netlist.v"

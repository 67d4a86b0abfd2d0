# Kit views and shared steps

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]
set_thread_count $threads

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set sram_lef $platform_dir/lef/fakeregfile_64x64.lef
set sram_lib $lib_dir/fakeregfile_64x64.lib

# Slow corner of every flavour
# The cell libraries are read first, because the first file sets the units (ps).
set slow_libs {}
foreach vt {LVT RVT SLVT} {
  lappend slow_libs \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}

set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* SDFL*}

# Spare cell groups
# The content covers the worked cases of the specification's floorplan section. One tie cell
# holds at most 25 inputs, so that its net stays within a few microns.
set spare_pitch_limit 40.0
set spare_content {INVx1 3 BUFx2 1 NAND2x1 2 NOR2x1 2 AND3x1 1 AND4x1 1 OR3x1 1 OR4x1 1
  AO21x1 1 AO22x1 1 AO32x1 1 OA21x2 1 OA211x2 1 XOR2x1 1 SDFHx1 2}
set spare_vt R
set spare_tie TIELOx1
set spare_tie_loads 25
set spare_row_width 3.0
set spare_halo 1.08

# Read kit views plus any macro views of the level
proc read_views {macro_lefs macro_libs} {
  source $::platform_dir/liberty_suppressions.tcl
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
  foreach lib $::slow_libs {
    read_liberty $lib
  }
  foreach lib $macro_libs {
    read_liberty $lib
  }
}

# Set wire parasitics of the kit
proc set_wire_values {} {
  source $::platform_dir/setRC.tcl
}

# Write database and DEF of a finished stage
proc save_stage {dir stage} {
  file mkdir $dir
  write_db $dir/$stage.odb
  write_def $dir/$stage.def
  write_verilog $dir/$stage.v
  write_spare_list $dir/$stage.spares
  puts "saved $dir/$stage.odb, $dir/$stage.def and $dir/$stage.v"
}

# List the spare cells with their dont_touch flags, which DEF does not carry
proc write_spare_list {path} {
  set handle [open $path w]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      puts $handle "[$inst getName] [[$inst getMaster] getName] [expr {[$inst isDoNotTouch] ? 1 : 0}]"
    }
  }
  close $handle
}

# Layout picture

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/common.tcl
set def_file $::env(PICTURE_DEF)
set image_file $::env(PICTURE_PNG)
set macro_lefs [expr {[info exists ::env(PICTURE_LEFS)] ? $::env(PICTURE_LEFS) : ""}]

# Load the layout from its DEF
read_lef $tech_lef
foreach lef [concat $cell_lefs [list $sram_lef] $macro_lefs] {
  read_lef $lef
}
read_def $def_file

# Draw cells, macros and pins over a faint supply grid
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 800}]
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} $image_file
puts "picture: $image_file"

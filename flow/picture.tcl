# Layout picture

source [file dirname [info script]]/settings.tcl
set build_dir $::env(FLOW_BUILD)

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
set picture [expr {[info exists ::env(FLOW_PICTURE)] ? $::env(FLOW_PICTURE) : "placed"}]
set picture_def [expr {[info exists ::env(FLOW_PICTURE_DEF)] ? $::env(FLOW_PICTURE_DEF) : "3_place"}]
read_def $build_dir/$picture_def.def

# Draw the cells, macros and pins without the grid's straps
save_image -width 2000 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build_dir/$picture.png
puts "wrote $build_dir/$picture.png"

# Placed layout picture

source [file dirname [info script]]/settings.tcl
set build_dir $::env(FLOW_BUILD)

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $build_dir/3_place.def

# Draw the cells, macros and pins without the grid's straps
save_image -width 1200 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build_dir/placed.png
puts "wrote $build_dir/placed.png"

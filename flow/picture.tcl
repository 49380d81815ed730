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

# Draw the cells, macros and pins without the grid's straps, over the die and a
# margin for the pins, so that the spare clusters can be marked on it by place
set die [[ord::get_db_block] getDieArea]
set units [[ord::get_db_block] getDbUnitsPerMicron]
set margin $::env(FLOW_PICTURE_MARGIN)
set area [list [expr {[$die xMin] / double($units) - $margin}] [expr {[$die yMin] / double($units) - $margin}] \
  [expr {[$die xMax] / double($units) + $margin}] [expr {[$die yMax] / double($units) + $margin}]]
save_image -width 2000 -area $area \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build_dir/${picture}_plain.png
puts "wrote $build_dir/${picture}_plain.png"

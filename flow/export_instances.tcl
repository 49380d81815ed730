# Instance export

source [file dirname [info script]]/load_design.tcl

# Write every instance with its master
set block [ord::get_db_block]
set out [open $build_dir/instances.tsv w]
puts $out "instance\tmaster"
foreach inst [$block getInsts] {
  puts $out "[plain_name [$inst getName]]\t[[$inst getMaster] getName]"
}
close $out

# Write the Liberty area and the LEF size of every master in the kit
set out [open $build_dir/masters.tsv w]
puts $out "master\tliberty_area\twidth\theight"
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    set cell [get_lib_cells -quiet */$name]
    set area [expr {[llength $cell] ? [get_property [lindex $cell 0] area] : -1}]
    set width [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    puts $out "$name\t$area\t$width\t$height"
  }
}
close $out
puts "exported [llength [$block getInsts]] instances to $build_dir/instances.tsv"

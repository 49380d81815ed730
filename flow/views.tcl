# Hand-off views

# Load one corner alone, so that no other corner's delays leak into its model
set view_corner $::env(VIEW_CORNER)
set stage_corners [dict get {SS slow TT typical FF fast} $view_corner]
set stage_sdc [file dirname [info script]]/views.sdc
set stage_parasitics $::env(FLOW_BUILD)/final_$view_corner.spef
set free_scan_en 0
set ::clock_tree_built 1
source [file dirname [info script]]/load_stage.tcl
set_propagated_clock [all_clocks]
set views_dir $::env(VIEWS_BUILD)
file mkdir $views_dir

write_timing_model -library_name plaice_lwe_$view_corner -cell_name plaice_lwe $views_dir/plaice_lwe_$view_corner.lib
puts "wrote $views_dir/plaice_lwe_$view_corner.lib"

# Write the abstract and the routed netlists once, with the slow view
if {$view_corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/plaice_lwe.lef
  puts "wrote $views_dir/plaice_lwe.lef"

  # Leave the taps, fillers and decaps out of the logic netlist, and keep them
  # in the one with supply pins
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $views_dir/plaice_lwe.v
  write_verilog -include_pwr_gnd $views_dir/plaice_lwe_pg.v
  puts "wrote $views_dir/plaice_lwe.v and plaice_lwe_pg.v"
}

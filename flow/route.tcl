# Routing

set ::clock_tree_built 1
source [file dirname [info script]]/load_stage.tcl
set_propagated_clock [all_clocks]
set_thread_count $route_threads
file mkdir $build_dir/reports
set report $build_dir/reports/5_route.rpt
close [open $report w]

# Route globally, and stop on any overflow
set congestion_report $build_dir/reports/5_1_congestion.rpt
file delete $congestion_report
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $congestion_report -verbose
set overflow 0
if {[file exists $congestion_report]} {
  set overflow [llength [regexp -all -inline {violation type} [read [open $congestion_report]]]]
}
puts "overflow after global route: $overflow gcell edges"
note "overflow after global route: $overflow gcell edges"
if {$overflow > 0} {
  error "global route overflows on $overflow gcell edges, see $congestion_report"
}

# Repair on the global routes
estimate_parasitics -global_routing
note_corner_timing "at global route, before repair"
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect
estimate_parasitics -global_routing
note_corner_timing "at global route, after repair"
save_stage 5_1_global_route

# Fill every gap in the rows ahead of the detailed route, so that the router sees the
# decap cells' rails and no wire is cut by a cell added later. The taps stay.
filler_placement $filler_cells
global_connect
check_placement -verbose

# Route in detail
set drc_report $build_dir/reports/5_2_route_drc.rpt
file delete $drc_report
detailed_route \
  -output_drc $drc_report \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -droute_end_iter $route_iterations \
  -verbose 1
set violations 0
if {[file exists $drc_report]} {
  set violations [llength [regexp -all -inline {violation type} [read [open $drc_report]]]]
}
puts "routed with $violations violations"
note "routed with $violations violations"

# Check antennas. The kit states no antenna rules and has no diode cell, so a
# violation here means the technology LEF changed and stops the stage.
set antennas [check_antennas -report_file $build_dir/reports/5_3_antenna.rpt]
puts "antenna violations after routing: $antennas"
if {$antennas > 0} {
  error "$antennas antenna violations, see $build_dir/reports/5_3_antenna.rpt"
}

save_stage 5_route

# Report the timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_route.spef
read_spef $build_dir/5_route.spef
note_corner_timing "after detailed route"
report_checks -path_delay max -group_path_count 5 -sort_by_slack -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 >> $report

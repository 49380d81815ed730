# Final database, netlist and parasitics

set ::clock_tree_built 1
source [file dirname [info script]]/load_stage.tcl
set_propagated_clock [all_clocks]
set report $build_dir/reports/6_final.rpt
close [open $report w]

# Write the database and the DEF before extraction, which drops the router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
puts "wrote $build_dir/final.odb, final.def and final.v"

# Extract and write the parasitics of each corner. The kit has one set of
# extraction rules, so the three files hold the same values.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {SS TT FF} {
  write_spef $build_dir/final_$corner.spef
}
puts "wrote $build_dir/final_SS.spef, final_TT.spef and final_FF.spef"

# Report timing on the extracted wires
read_spef $build_dir/final_SS.spef
note_corner_timing "final"
report_checks -path_delay max -group_path_count 5 -sort_by_slack -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 >> $report

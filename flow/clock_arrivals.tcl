# Mean clock arrivals

# Load one mode at one corner, with that corner's extracted parasitics
set view_corner $::env(VIEW_CORNER)
set stage_corners [dict get {SS slow TT typical FF fast} $view_corner]
set stage_sdc $::env(VIEW_SDC)
set stage_parasitics $::env(FLOW_BUILD)/final_$view_corner.spef
set free_scan_en 0
set ::clock_tree_built 1
source [file dirname [info script]]/load_stage.tcl
set_propagated_clock [all_clocks]

# Write the late and the early mean arrival of each clock at its registers.
# The procedure reads the late arrival for any corner but the fast one, and
# only this corner is loaded.
set mode [file rootname [file tail $stage_sdc]]
set arrivals_file $::env(VIEWS_BUILD)/clock_arrivals_${mode}_$view_corner.txt
set channel [open $arrivals_file w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {[$clock is_virtual] || ![llength [all_registers -clock $name -clock_pins]]} {
    puts "clock $name reaches no register"
    continue
  }
  set late [mean_clock_arrival $name slow]
  set early [mean_clock_arrival $name fast]
  puts $channel [format "%s %.3f %.3f" $name $late $early]
  puts [format "clock %s %s mean arrival %.1f ps late, %.1f ps early" $name $view_corner $late $early]
}
close $channel
puts "wrote $arrivals_file"

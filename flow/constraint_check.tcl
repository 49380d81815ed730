# Constraint check of the placed design

source [file dirname [info script]]/load_design.tcl

# Hold scan_en and test_mode as the mode's constraints do, which the flow frees for repair
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement

# Report every endpoint that no clock or budget reaches
set report $build_dir/constraint_check.rpt
check_setup -verbose -unconstrained_endpoints > $report
set handle [open $report]
set text [read $handle]
close $handle
puts $text

# Accept an endpoint that a set_max_delay bounds, as for the synchronizers of
# asynchronous inputs; check_setup lists those too, since no clock reaches them
set missing {}
foreach line [split $text "\n"] {
  set pin [string trim $line]
  if {$pin eq "" || [string match "Warning:*" $pin]} continue
  with_output_to_variable path { report_checks -to [get_pins $pin] }
  if {![regexp {max_delay} $path] || ![regexp {slack \((MET|VIOLATED)\)} $path]} {
    lappend missing $pin
  } else {
    puts "bounded by an exception: $pin"
  }
}

# Fail on any endpoint that nothing bounds
if {[llength $missing]} {
  puts "constraint check: FAIL, [llength $missing] unconstrained endpoints, see $report"
  exit 1
}
puts "constraint check: PASS, no unconstrained endpoint"

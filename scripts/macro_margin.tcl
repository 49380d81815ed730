# Setup margin on functional macro paths

set settings_dir [file dirname [info script]]/../flow
source $settings_dir/settings.tcl
set margin $::env(CHECK_MARGIN_PS)
set report $::env(CHECK_REPORT)

# Read the kit at the slow corner
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)

# Extracted parasitics with a built tree, or estimates from the placement
if {[info exists ::env(CHECK_SPEF)]} {
  set ::clock_tree_built 1
  read_spef $::env(CHECK_SPEF)
  read_sdc $::env(CHECK_SDC)
  set_propagated_clock [all_clocks]
  puts "parasitics: extracted, $::env(CHECK_SPEF_SHOWN), propagated clocks"
} else {
  read_sdc $::env(CHECK_SDC)
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  puts "parasitics: estimated from the placement, ideal clocks"
}

# Find the macros and their data inputs
set macros [get_cells -filter "ref_name == $macro_master" *]
if {[llength $macros] == 0} {
  error "no $macro_master instance found"
}
set macro_inputs {}
foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
  if {![sta::is_clock $pin] && [get_property $pin lib_pin_name] ne "clk"} {
    lappend macro_inputs $pin
  }
}
puts "macros: [llength $macros], data inputs: [llength $macro_inputs]"

# Find each macro's clock gate, through the clock buffers in front of its clock pin
set gate_enables {}
foreach macro $macros {
  set pin [get_pins -of_objects $macro -filter "lib_pin_name == clk"]
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} break
    set cell [get_property [$driver instance] ref_name]
    if {[string match ICG* $cell]} {
      lappend gate_enables {*}[get_pins -of_objects [$driver instance] -filter "lib_pin_name == ENA"]
      break
    }
    if {![string match BUF* $cell]} break
    set pin [get_pins -of_objects [$driver instance] -filter "lib_pin_name == A"]
  }
}
puts "macro clock gates: [llength $gate_enables]"
if {[llength $gate_enables] != [llength $macros]} {
  error "found [llength $gate_enables] macro clock gate enables for [llength $macros] macros"
}

# Leave out the collars' BIST registers, which feed the macros only with the collar switched to BIST
set collar_pattern {*u_sram?sel_q*|*u_sram?bist_*_q*|*u_sram?bist_fail*|*u_sram?compare_pending*|*u_sram?expected*}
proc is_collar {name} {
  global collar_pattern
  foreach pattern [split $collar_pattern |] {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
set functional_starts {}
set collar_starts 0
foreach pin [all_registers -clock_pins] {
  if {[is_collar [get_full_name [$pin instance]]]} {
    incr collar_starts
  } else {
    lappend functional_starts $pin
  }
}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk_core clk_axi}} {
    lappend functional_starts $port
  }
}
puts "functional start points: [llength $functional_starts], collar registers left out: $collar_starts"

# Write one line for each path end
proc path_line {direction path_end} {
  set slack [get_property $path_end slack]
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  return [format "%s %.1f %s %s" $direction $slack $start $end]
}

set channel [open $report w]

# Paths into the macros, the worst one for each data pin
set into [find_timing_paths -from $functional_starts -to $macro_inputs -path_delay max \
  -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
foreach path_end $into {
  puts $channel [path_line into $path_end]
}

# Paths into the macro clock gates' enables
set enables [find_timing_paths -from $functional_starts -to $gate_enables -path_delay max \
  -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
foreach path_end $enables {
  puts $channel [path_line enable $path_end]
}

# Paths out of the macros, the worst one for each end point
set out_of [find_timing_paths -from $macros -path_delay max \
  -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
foreach path_end $out_of {
  if {[is_collar [get_full_name [[get_property $path_end endpoint] instance]]]} {
    puts $channel "collar [path_line out $path_end]"
  } else {
    puts $channel [path_line out $path_end]
  }
}
close $channel
puts "wrote $report"

# Show the worst path each way in full
if {[llength $into]} {
  report_checks -from $functional_starts -to $macro_inputs -path_delay max -format full_clock_expanded -digits 1
}
if {[llength $enables]} {
  report_checks -from $functional_starts -to $gate_enables -path_delay max -format full_clock_expanded -digits 1
}
if {[llength $out_of]} {
  report_checks -from $macros -path_delay max -format full_clock_expanded -digits 1
}
puts "done"

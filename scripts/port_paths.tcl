# Timed paths between the ports and the macros

set settings_dir [file dirname [info script]]/../flow
source $settings_dir/settings.tcl
set report $::env(CHECK_REPORT)
if {[info exists ::env(CHECK_MACRO_MASTER)]} {
  set macro_master $::env(CHECK_MACRO_MASTER)
}
set gate_pattern $::env(CHECK_GATE_PATTERN)

# Read the kit at the slow corner
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
if {[file extension $::env(CHECK_LAYOUT)] eq ".odb"} {
  read_db $::env(CHECK_LAYOUT)
} else {
  read_def $::env(CHECK_LAYOUT)
}

# Read the parasitics ahead of the constraints, whose port budgets time the tree with them
set ::clock_tree_built 1
if {[info exists ::env(CHECK_SPEF)]} {
  read_spef $::env(CHECK_SPEF)
  puts "parasitics: extracted, $::env(CHECK_SPEF_SHOWN)"
}
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
if {![info exists ::env(CHECK_SPEF)]} {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  puts "parasitics: estimated from the placement"
}
puts "clocks: [lsort [lmap clock [all_clocks] {get_full_name $clock}]], propagated"

# Sort the ports
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
puts "ports: [llength $inputs] inputs without the clocks, [llength $outputs] outputs"

# Find the macros and their pins
set macros [get_cells -quiet -filter "ref_name == $macro_master" *]
set macro_inputs {}
set macro_outputs {}
foreach pin [get_pins -quiet -of_objects $macros] {
  set direction [get_property $pin direction]
  if {$direction eq "input" && ![sta::is_clock $pin]} {
    lappend macro_inputs $pin
  } elseif {$direction eq "output"} {
    lappend macro_outputs $pin
  }
}
puts "macros: [llength $macros] of $macro_master, [llength $macro_inputs] inputs besides the clock,\
  [llength $macro_outputs] outputs"

# Find the macro clock gates by name, and take every input but the clock
set gates [get_cells -quiet $gate_pattern]
set gate_inputs {}
foreach pin [get_pins -quiet -of_objects $gates -filter "direction == input"] {
  if {![sta::is_clock $pin]} {
    lappend gate_inputs $pin
  }
}
set gate_masters [lsort -unique [lmap gate $gates {get_property $gate ref_name}]]
puts "macro clock gates: [llength $gates] named $gate_pattern ($gate_masters),\
  inputs [lsort -unique [lmap pin $gate_inputs {get_property $pin lib_pin_name}]]"

# Write the counts
set channel [open $report w]
puts $channel "count macros [llength $macros]"
puts $channel "count macro_inputs [llength $macro_inputs]"
puts $channel "count macro_outputs [llength $macro_outputs]"
puts $channel "count gates [llength $gates]"
puts $channel "count gate_inputs [llength $gate_inputs]"
puts $channel "count inputs [llength $inputs]"
puts $channel "count outputs [llength $outputs]"

# List the timed paths, early and late, one for each end point
proc timed_paths {item args} {
  global channel
  set ends {}
  foreach path_end [find_timing_paths {*}$args -path_delay min_max \
                      -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    puts $channel [format "path %s %s %s %.1f" $item $start $end [get_property $path_end slack]]
    dict set ends $end 1
  }
  return [dict size $ends]
}

# Count the untimed paths too, which would hide a connection that no constraint reaches
proc untimed_paths {item args} {
  global channel
  set count 0
  foreach path_end [find_timing_paths {*}$args -path_delay max -unconstrained \
                      -group_path_count 100000 -endpoint_path_count 1] {
    if {![$path_end is_unconstrained]} continue
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    puts $channel [format "untimed %s %s %s" $item $start $end]
    incr count
  }
  return $count
}

# Search each item, and beside them controls that must find paths, so that an empty search means something
set registers [all_registers -edge_triggered -clock_pins]
set searches [list \
  input_macro   [list -from $inputs -to $macro_inputs] \
  input_gate    [list -from $inputs -to $gate_inputs] \
  macro_output  [list -through $macro_outputs -to $outputs] \
  input_output  [list -from $inputs -to $outputs] \
  control_input_register  [list -from $inputs -to [all_registers -edge_triggered -data_pins]] \
  control_register_macro  [list -from $registers -to $macro_inputs] \
  control_register_gate   [list -from $registers -to $gate_inputs] \
  control_macro_register  [list -through $macro_outputs -to [all_registers -edge_triggered -data_pins]] \
  control_register_output [list -from $registers -to $outputs]]
foreach {item arguments} $searches {
  if {[lsearch -exact $arguments {}] >= 0} {
    puts "$item: nothing to search"
    puts $channel "skipped $item"
    continue
  }
  if {[string match control_* $item]} {
    set found [llength [find_timing_paths {*}$arguments -path_delay max -group_path_count 100000 \
                          -endpoint_path_count 1]]
    puts $channel "found $item $found"
    puts "$item: $found end points"
  } else {
    set timed [timed_paths $item {*}$arguments]
    set untimed [untimed_paths $item {*}$arguments]
    puts $channel "found $item $timed"
    puts $channel "found_untimed $item $untimed"
    puts "$item: $timed timed end points, $untimed untimed"
  }
}

# Note where a port under case analysis reaches a macro or a gate, and what it would time without the case
set held_ports {}
foreach port $inputs {
  set value [sta::pin_case_logic_value [sta::get_port_pin_error port $port]]
  if {$value in {0 1}} {
    lappend held_ports $port $value
  }
}
foreach {port value} $held_ports {
  set reached {}
  foreach pin [get_fanout -from $port -endpoints_only -trace_arcs all] {
    dict set reached $pin 1
  }
  foreach {kind pins} [list macro $macro_inputs gate $gate_inputs] {
    set names {}
    foreach pin $pins {
      if {[dict exists $reached $pin]} {
        dict incr names [get_property $pin lib_pin_name]
      }
    }
    set reached_count [tcl::mathop::+ 0 {*}[dict values $names]]
    puts $channel "case [get_full_name $port] $value $kind $reached_count [dict keys $names]"
  }
}
foreach {port value} $held_ports {
  unset_case_analysis $port
  foreach {kind pins} [list macro $macro_inputs gate $gate_inputs] {
    set found 0
    if {[llength $pins]} {
      set found [llength [find_timing_paths -from $port -to $pins -path_delay max -unconstrained \
                            -group_path_count 100000 -endpoint_path_count 1]]
    }
    puts $channel "lifted [get_full_name $port] $kind $found"
  }
  set_case_analysis $value $port
}

# Walk back from each output through buffers and inverters to its source
proc wire_drivers {load} {
  set drivers {}
  foreach pin [get_fanin -to $load -pin_levels 1 -trace_arcs all] {
    if {[$pin is_top_level_port]} {
      if {[get_property $pin direction] eq "input"} {
        lappend drivers $pin
      }
    } elseif {[$pin is_driver]} {
      lappend drivers $pin
    }
  }
  return $drivers
}

set register_cells {}
foreach cell [all_registers -cells] {
  if {[get_property $cell ref_name] ne $macro_master} {
    dict set register_cells [get_full_name $cell] 1
  }
}
foreach port $outputs {
  set load $port
  set stages 0
  set source ""
  while {$source eq ""} {
    set drivers [wire_drivers $load]
    if {[llength $drivers] != 1} {
      set source "[llength $drivers]_drivers"
      break
    }
    if {[$drivers is_top_level_port]} {
      set source "port:[get_full_name $drivers]"
      break
    }
    set cell [$drivers instance]
    set cell_name [get_full_name $cell]
    set master [get_property $cell ref_name]
    set lib_cell [$cell liberty_cell]
    set cell_inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
    if {[dict exists $register_cells $cell_name]} {
      set source "register:$cell_name"
    } elseif {[llength $cell_inputs] == 0 && [sta::pin_sim_logic_value $drivers] in {0 1}} {
      set source "tie:$cell_name"
    } elseif {$lib_cell ne "NULL" && ([$lib_cell is_buffer] || [$lib_cell is_inverter])} {
      set load $cell_inputs
      incr stages
    } else {
      set source "other:$cell_name:$master"
    }
    if {$source eq "" && $stages > 100} {
      set source "loop"
    }
  }
  puts $channel "output [get_full_name $port] $source $stages"
}
close $channel
puts "wrote $report"
puts "done"

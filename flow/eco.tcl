# Post-route ECO

set stage_start [clock milliseconds]

# Time one mode a round. The shift round holds scan_en and test_mode as its
# constraints do, since its port budgets on the scan clock differ from func's.
set eco_mode [expr {[info exists ::env(FLOW_ECO_MODE)] ? $::env(FLOW_ECO_MODE) : "func"}]
set eco_stage 5_eco_$eco_mode
if {$eco_mode ne "func"} {
  set stage_sdc [file dirname [info script]]/../constraints/$eco_mode.sdc
  set free_scan_en 0
}

set ::clock_tree_built 1
source [file dirname [info script]]/load_stage.tcl
set_propagated_clock [all_clocks]
set_thread_count $route_threads
file mkdir $build_dir/reports
set report $build_dir/reports/$eco_stage.rpt
close [open $report w]
set block [ord::get_db_block]

# Extract and read the wires for each corner
proc read_extraction {name} {
  global build_dir platform_dir stage_corners
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/$name.spef
  foreach corner $stage_corners {
    read_spef -corner $corner $build_dir/$name.spef
  }
}

# Count endpoints below a margin
proc endpoints_below {delay corner margin} {
  set endpoints {}
  foreach path [find_timing_paths -path_delay $delay -corner $corner -slack_max $margin \
                  -group_path_count 1000000 -endpoint_path_count 1] {
    if {[get_property $path slack] < $margin} {
      lappend endpoints [get_full_name [get_property $path endpoint]]
    }
  }
  return [llength [lsort -unique $endpoints]]
}

# Collect the timing figures
proc timing_figures {} {
  global stage_corners route_setup_margin hold_margin
  set figures {}
  foreach corner $stage_corners {
    dict set figures "$corner worst setup slack (ps)" [format %.1f [worst_slack -max -corner $corner]]
    dict set figures "$corner TNS (ps)" [format %.1f [total_negative_slack -max -corner $corner]]
    dict set figures "$corner worst hold slack (ps)" [format %.1f [worst_slack -min -corner $corner]]
    dict set figures "$corner setup endpoints below $route_setup_margin ps" \
      [endpoints_below max $corner $route_setup_margin]
    dict set figures "$corner hold endpoints below $hold_margin ps" [endpoints_below min $corner $hold_margin]
  }
  dict set figures "slew, capacitance and fanout violations" [expr {[sta::max_slew_violation_count] \
    + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
  return $figures
}

# Stop on routing violations, shorts and signal nets without wire
proc check_routing {drc_report} {
  global block
  drt::check_drc -output_file $drc_report
  set violations 0
  set shorts 0
  if {[file exists $drc_report]} {
    set channel [open $drc_report]
    set text [read $channel]
    close $channel
    set violations [llength [regexp -all -inline {violation type} $text]]
    set shorts [llength [regexp -all -inline {violation type: Short} $text]]
  }
  set opens {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend opens [$net getName]
    }
  }
  puts "routing check: $violations violations, $shorts of them shorts, [llength $opens] open nets"
  foreach net [lrange $opens 0 9] {
    puts "open net $net"
  }
  if {$violations + [llength $opens] > 0} {
    error "$violations routing violations ($shorts shorts, see $drc_report) and [llength $opens] open nets"
  }
  return [dict create "routing violations" $violations "shorts" $shorts "open nets" [llength $opens]]
}

# Record the master and place of each cell
proc cell_snapshot {} {
  global block
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# Record the pins of each signal net
proc net_snapshot {} {
  global block
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

# Check and time the routed database
set routing_before [check_routing $build_dir/reports/${eco_stage}_drc_before.rpt]
read_extraction ${eco_stage}_before
set before [dict merge [timing_figures] $routing_before]
note_corner_timing "$eco_mode, before the ECO"

# Decide whether anything misses the margins
set setup_misses 0
set hold_misses 0
foreach corner $stage_corners {
  incr setup_misses [dict get $before "$corner setup endpoints below $route_setup_margin ps"]
  incr hold_misses [dict get $before "$corner hold endpoints below $hold_margin ps"]
}
set rule_misses [dict get $before "slew, capacitance and fanout violations"]
set changes [dict create "cells added" 0 "cells resized" 0 "cells removed" 0 "cells moved" 0]

if {$setup_misses + $hold_misses + $rule_misses == 0} {
  set line "nothing to repair: every corner meets $route_setup_margin ps of setup and $hold_margin ps of hold slack"
  puts $line
  note $line
  set after $before
} else {
  set line "repairing $setup_misses setup and $hold_misses hold endpoints and $rule_misses design rule violations"
  puts $line
  note $line

  # Remove the fillers and note the cells
  remove_fillers
  set cells_before [cell_snapshot]
  set nets_before [net_snapshot]

  # Repair on the extracted wires
  global_route -start_incremental
  if {$rule_misses > 0} {
    repair_design
  }
  if {$setup_misses > 0} {
    repair_timing -setup -setup_margin $route_setup_margin
  }
  # Pad only the endpoints below the margin where the tool include names an option for it
  if {$hold_misses > 0} {
    set hold_options {}
    if {[info exists ::env(FLOW_ECO_HOLD_OPTIONS)]} {
      set hold_options $::env(FLOW_ECO_HOLD_OPTIONS)
    }
    repair_timing -hold -hold_margin $hold_margin {*}$hold_options
  }

  # Find the cells that the repair added, resized or moved
  set cells_repaired [cell_snapshot]
  set changed_cells {}
  dict for {name cell} $cells_repaired {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $cell} {
      dict set changed_cells $name 1
    }
  }

  # Legalize the changed cells alone
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed_cells [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Count the changes
  set cells_after [cell_snapshot]
  dict for {name cell} $cells_after {
    if {![dict exists $cells_before $name]} {
      dict incr changes "cells added"
    } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $cell 0]} {
      dict incr changes "cells resized"
    } elseif {[dict get $cells_before $name] ne $cell} {
      dict incr changes "cells moved"
    }
  }
  dict for {name cell} $cells_before {
    if {![dict exists $cells_after $name]} {
      dict incr changes "cells removed"
    }
  }
  dict for {label count} $changes {
    puts "$label: $count"
  }

  # Destroy the wires of every net whose pins changed or moved
  set nets_after [net_snapshot]
  set rerouted 0
  dict for {name pins} $nets_after {
    set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
    foreach pin $pins {
      if {$changed} break
      set changed [expr {[dict get $cells_after [lindex $pin 0]] ne [dict get $cells_before [lindex $pin 0]]}]
    }
    if {$changed} {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr rerouted
    }
  }
  puts "rerouted $rerouted nets"
  note "rerouted $rerouted nets"
  global_route -end_incremental

  # Fill the rows again
  filler_placement $filler_cells
  global_connect
  check_placement -verbose

  # Route the changed nets in detail. A pin of a net that was not touched can
  # lose its access next to a new cell (DRT-1231): destroy that net's wire too
  # and route again.
  set drc_report $build_dir/reports/${eco_stage}_route_drc.rpt
  set route_log $build_dir/${eco_stage}_route.log
  for {set attempt 1} {1} {incr attempt} {
    file delete $drc_report $route_log
    log_begin $route_log
    set failed [catch {
      detailed_route \
        -output_drc $drc_report \
        -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer [lindex [split $signal_layers -] 1] \
        -droute_end_iter $route_iterations \
        -verbose 1
    } message]
    log_end
    if {!$failed} break
    if {![string match *DRT-1231* $message] || $attempt == 3} {
      error "detailed route failed: $message"
    }
    set channel [open $route_log]
    set text [read $channel]
    close $channel
    set unrouted 0
    foreach line [split $text \n] {
      if {![string match *DRT-1231* $line]} continue
      foreach word [split $line] {
        set name [string trim $word ".,;:'\""]
        set slash [string last / $name]
        if {$slash < 0} continue
        set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} continue
        set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set wire [[$iterm getNet] getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
          incr unrouted
        }
      }
    }
    if {$unrouted == 0} {
      error "detailed route stopped on DRT-1231, and no wire of the pins it names could be found"
    }
    puts "DRT-1231: destroyed the wires of $unrouted more nets, routing again"
    note "DRT-1231 in detailed route: $unrouted more nets rerouted"
  }

  # Check antennas
  set antennas [check_antennas -report_file $build_dir/reports/${eco_stage}_antenna.rpt]
  puts "antenna violations after the ECO: $antennas"
  if {$antennas > 0} {
    error "$antennas antenna violations, see $build_dir/reports/${eco_stage}_antenna.rpt"
  }

  # Check and time the new routing
  set routing_after [check_routing $build_dir/reports/${eco_stage}_drc.rpt]
  read_extraction $eco_stage
  set after [dict merge [timing_figures] $routing_after]
  note_corner_timing "$eco_mode, after the ECO"
}

# Write the table
set table [format "%-42s %10s %10s" figure before after]
dict for {label value} $before {
  append table \n [format "%-42s %10s %10s" $label $value [dict get $after $label]]
}
dict for {label count} $changes {
  append table \n [format "%-42s %10s %10s" $label "" $count]
}
puts $table
note $table

save_stage $eco_stage
report_checks -path_delay max -corner slow -group_path_count 5 -sort_by_slack -digits 1 >> $report
report_checks -path_delay min -corner fast -group_path_count 5 -sort_by_slack -digits 1 >> $report

set seconds [expr {([clock milliseconds] - $stage_start) / 1000.0}]
puts [format "ECO stage took %.0f s in %s" $seconds $eco_mode]
note [format "ECO stage took %.0f s" $seconds]

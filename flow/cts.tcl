# Clock trees

source [file dirname [info script]]/load_stage.tcl
file mkdir $build_dir/reports
set block [ord::get_db_block]

# Find each macro's clock gate behind its clock buffer, and group the gates by
# channel, west to east
set units [$block getDbUnitsPerMicron]
set gates {}
set macro_bottom {}
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getName] ne $macro_master} continue
  set gate $macro
  set input clk
  while {![string match ICG* [[$gate getMaster] getName]]} {
    foreach iterm [[[$gate findITerm $input] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set gate $driver
    set input A
  }
  lassign [[$gate findITerm CLK] getAvgXY] found x y
  lappend gates [list $x $y $gate]
  lappend macro_bottom [[$macro getBBox] yMin]
}
set macro_bottom [tcl::mathfunc::min {*}$macro_bottom]
set channels {}
set channel {}
foreach entry [lsort -integer -index 0 $gates] {
  if {[llength $channel] && [lindex $entry 0] - [lindex $channel end 0] > 2 * $channel_width * $units} {
    lappend channels $channel
    set channel {}
  }
  lappend channel $entry
}
lappend channels $channel
puts "macro clock gates: [llength $gates] in [llength $channels] channels"

# Add a trunk buffer and its output net
set trunk_count 0
proc trunk_buffer {master x y} {
  global block trunk_count
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] macro_clock_trunk_$trunk_count]
  set net [odb::dbNet_create $block macro_clock_trunk_net_$trunk_count]
  incr trunk_count
  $net setSigType CLOCK
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm Y] connect $net
  return $inst
}

# Drive the two gates of each channel from a buffer in the row below them
set nodes {}
foreach channel $channels {
  set xs [lmap entry $channel {lindex $entry 0}]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set y [expr {[lindex $channel 0 1] - 0.5 * $units}]
  set buffer [trunk_buffer $macro_channel_buffer $x $y]
  foreach entry $channel {
    set pin [[lindex $entry 2] findITerm CLK]
    $pin disconnect
    $pin connect [[$buffer findITerm Y] getNet]
  }
  lappend nodes [list $x $buffer]
}

# Join the channel buffers in pairs along the foot of the macro row, each
# branch at the midpoint of the two below it, up to one root
set trunk_y [expr {$macro_bottom - $macro_trunk_offset * $units}]
while {[llength $nodes] > 1} {
  set level {}
  foreach {west east} $nodes {
    if {$east eq ""} {
      lappend level $west
      continue
    }
    set x [expr {([lindex $west 0] + [lindex $east 0]) / 2.0}]
    set buffer [trunk_buffer $macro_trunk_buffer $x $trunk_y]
    set net [[$buffer findITerm Y] getNet]
    [[lindex $west 1] findITerm A] connect $net
    [[lindex $east 1] findITerm A] connect $net
    lappend level [list $x $buffer]
  }
  set nodes $level
}
set trunk_root [lindex $nodes 0 1]
[$trunk_root findITerm A] connect [$block findNet clk_core]
detailed_placement
puts [format "macro clock trunk: %d buffers, root %s at x %.1f um" $trunk_count [$trunk_root getName] \
  [expr {[lindex $nodes 0 0] / $units}]]

# Estimate clock wires on M5, which has about a third of the default clock resistance
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Build both trees, aiming at a clock slew well inside the limit
set_max_transition $clock_max_slew -clock_path [all_clocks]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers

# Delay the AXI tree to the core tree's mean arrival at the slow corner, because every
# AXI-to-core path is timed as a synchronous crossing
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# Raise the trunk root one level up the core tree at a time until the macros
# lead the registers by about macro_clock_lead. The tree builder balances the
# trunk up to the gates, but not the root buffer that it adds behind each gate
# to drive the macro clock pin. Each level raised also shortens the clock path
# that the macros share with the registers, which costs reconvergence credit
# on every macro path.
set macro_pins [get_pins -of_objects [get_cells -filter "ref_name == $macro_master" *] -filter "lib_pin_name == clk"]
proc macro_lag {} {
  global macro_pins
  set sum 0.0
  foreach pin $macro_pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $macro_pins] - [mean_clock_arrival core_clk slow]}]
}
set lag [macro_lag]
set raised 0
set left_behind {}
set trunk_roots [lmap inst [$block getInsts] {
  expr {[string match *[$trunk_root getName] [$inst getName]] ? $inst : [continue]}
}]
while {$lag > $clock_balance_step / 2.0 - $macro_clock_lead} {
  set moves {}
  foreach root $trunk_roots {
    set tap [[$root findITerm A] getNet]
    foreach iterm [$tap getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend moves [list $root $tap [$iterm getInst]]
      }
    }
  }
  if {[llength $moves] != [llength $trunk_roots]} break
  foreach move $moves {
    lassign $move root tap buffer
    [$root findITerm A] disconnect
    [$root findITerm A] connect [[$buffer findITerm A] getNet]
  }
  estimate_parasitics -placement
  set previous $lag
  set lag [macro_lag]
  incr raised
  if {$lag < -$clock_balance_step / 2.0 - $macro_clock_lead} {
    foreach move $moves {
      lassign $move root tap buffer
      [$root findITerm A] disconnect
      [$root findITerm A] connect $tap
    }
    estimate_parasitics -placement
    set lag $previous
    incr raised -1
    break
  }
  foreach move $moves {
    lappend left_behind [lindex $move 2]
  }
}

# Remove a tree buffer that the move left without a load
foreach buffer [lsort -unique $left_behind] {
  set net [[$buffer findITerm Y] getNet]
  if {![llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]} {
    puts "removed [$buffer getName], which drove the trunk root alone"
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}
estimate_parasitics -placement
puts [format "macro clock trunk raised %d levels with %d copies of its root, macros %.1f ps after the registers at SS" \
  $raised [llength $trunk_roots] $lag]

set gap [expr {[mean_clock_arrival core_clk slow] - [mean_clock_arrival axi_clk slow]}]
set step $clock_balance_step
set added 0
while {$gap >= $step / 2.0 && $added < 40} {
  insert_buffer -net clk_axi -buffer_cell $clock_balance_buffer \
    -buffer_name axi_clock_delay -net_name axi_clock_delayed
  incr added
  estimate_parasitics -placement
  set next [expr {[mean_clock_arrival core_clk slow] - [mean_clock_arrival axi_clk slow]}]
  set step [expr {$gap - $next}]
  set gap $next
}
puts [format "clock trees balanced with %d buffers at the AXI root, %.1f ps apart at SS" $added $gap]

# Read the constraints again, since the port budgets follow the built tree
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

save_stage 4_cts

# Report timing, latency and skew at each corner
set report $build_dir/reports/4_cts.rpt
close [open $report w]
note_corner_timing "after the clock trees"

# Report the insertion delays on the basis of make insertion: the corner's own
# delays without the OCV derates, the registers' mean against the macros' range
unset_timing_derate
set macro_pins [get_pins -of_objects [get_cells -filter "ref_name == $macro_master" *] -filter "lib_pin_name == clk"]
foreach corner $stage_corners {
  set property [expr {$corner eq "fast" ? "arrival_min_rise" : "arrival_max_rise"}]
  foreach clock {core_clk axi_clk} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {[lsearch -exact $macro_pins $pin] < 0} {
        lappend arrivals [get_property $pin $property]
      }
    }
    set line [format "clock %-8s %-5s registers %5d pins, mean insertion delay %6.1f ps" $clock $corner \
      [llength $arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
    puts $line
    note $line
  }
  set arrivals [lmap pin $macro_pins {get_property $pin $property}]
  set line [format "clock macros   %-5s %d pins, insertion delay %6.1f to %6.1f ps" $corner \
    [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  puts $line
  note $line
}
report_clock_latency -digits 1 >> $report
report_clock_skew -digits 1 >> $report
report_clock_skew -hold -digits 1 >> $report
set worst_slew 0.0
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
set line [format "clock pin slew at most %.1f ps at SS (%s)" $worst_slew $worst_pin]
puts $line
note $line

# Count the scan_en buffer tree
set scan_buffers 0
set widest 0
set scan_pins 0
set nets [list [[ord::get_db_block] findNet scan_en]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set widest [expr {max($widest, [llength $loads])}]
  foreach iterm $loads {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      incr scan_buffers
      lappend nets [[$inst findITerm Y] getNet]
    } else {
      incr scan_pins
    }
  }
}
set line "scan_en tree: $scan_buffers buffers, $scan_pins pins, at most $widest loads a net"
puts $line
note $line

# Clock trees

source [file dirname [info script]]/load_stage.tcl
file mkdir $build_dir/reports
set block [ord::get_db_block]

# Take the macros' clock pins off clk_core, so that the tree builder does not
# give them a macro tree of their own. They go back onto the register tree below.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    set pin [$inst findITerm clk]
    lappend macro_clock_pins $pin
    $pin disconnect
  }
}
puts "disconnected [llength $macro_clock_pins] macro clock pins"

# Estimate clock wires on M5, which has about a third of the default clock resistance
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Build both trees, aiming at a clock slew well inside the limit
set_max_transition $clock_max_slew -clock_path [all_clocks]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers

# Find the clock root that a clock net hangs from, through the tree's buffers
proc clock_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]] && ![string match INV* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Hang each macro clock pin on the net above the leaf of the nearest ungated core
# register, through a strong buffer of its own. A macro clock pin loads as much as
# 50 flops, so on a shared leaf it slowed the edge past the clock slew limit.
set leaves {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master getName] eq $macro_master} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
  lassign [$clock_pin getAvgXY] found x y
  lappend leaves [list $x $y [$clock_pin getNet]]
}
set units [$block getDbUnitsPerMicron]
foreach pin $macro_clock_pins {
  lassign [$pin getAvgXY] found macro_x macro_y
  set ranked [lsort -real -index 0 [lmap leaf $leaves {
    lassign $leaf x y net
    list [expr {abs($x - $macro_x) + abs($y - $macro_y)}] $net
  }]]
  foreach candidate $ranked {
    set leaf_net [lindex $candidate 1]
    if {[clock_root $leaf_net] eq "clk_core"} break
  }
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_buffer [$iterm getInst]
    }
  }
  set trunk_net [[$leaf_buffer findITerm A] getNet]
  $pin connect $trunk_net
  set macro_name [[$pin getInst] getName]
  insert_buffer -buffer_cell $macro_clock_buffer -load_pins [get_pins $macro_name/clk] \
    -location [list [expr {double($macro_x) / $units}] [expr {double($macro_y) / $units}]] \
    -buffer_name macro_clock_buffer -net_name macro_clock
  puts [format "macro %s clock from %s, %.1f um from that leaf" $macro_name [$trunk_net getName] \
    [expr {[lindex $candidate 0] / double($units)}]]
}
estimate_parasitics -placement

# Delay the AXI tree to the core tree's mean arrival at the slow corner, because every
# AXI-to-core path is timed as a synchronous crossing
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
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
foreach corner $stage_corners {
  foreach clock {core_clk axi_clk} {
    set line [format "clock %-8s %-5s mean insertion delay %6.1f ps" $clock $corner [mean_clock_arrival $clock $corner]]
    puts $line
    note $line
  }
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

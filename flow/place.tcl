# Placement

source [file dirname [info script]]/load_design.tcl
file mkdir $build_dir/reports

# Fix a cell in the channel row at height y on the pin side of a macro, at the
# first free sites from the macro's edge
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set taken {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    lappend taken [$inst getBBox]
  }
}
proc fix_in_channel {inst macro east y} {
  global block units taken
  set macro_box [$macro getBBox]
  set width [[$inst getMaster] getWidth]
  set row ""
  foreach candidate [$block getRows] {
    set box [$candidate getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax]} continue
    if {$east && [$box xMin] >= [$macro_box xMax] && [$box xMin] - [$macro_box xMax] < 2 * $units} {
      set row $candidate
    } elseif {!$east && [$box xMax] <= [$macro_box xMin] && [$macro_box xMin] - [$box xMax] < 2 * $units} {
      set row $candidate
    }
  }
  if {$row eq ""} {
    error "[$macro getName]: no channel row at y [expr {double($y) / $units}] um"
  }
  set box [$row getBBox]
  set step [[$row getSite] getWidth]
  set x [expr {$east ? [$box xMin] : [$box xMax] - $width}]
  while {$x >= [$box xMin] && $x + $width <= [$box xMax]} {
    set free 1
    foreach other $taken {
      if {[$other yMax] > [$box yMin] && [$other yMin] < [$box yMax] &&
          [$other xMax] > $x && [$other xMin] < $x + $width} {
        set free 0
        break
      }
    }
    if {$free} {
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$box yMin]
      $inst setPlacementStatus FIRM
      lappend taken [$inst getBBox]
      return [list $x [$box yMin]]
    }
    set x [expr {$east ? $x + $step : $x - $step}]
  }
  error "[$macro getName]: no free sites for [$inst getName] in [$row getName]"
}

# Fix each macro's clock gate in the channel row under the macro's clock pin
set placed_gates 0
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getName] ne $macro_master} continue
  set clock_pin [$macro findITerm clk]
  set gate ""
  foreach iterm [[$clock_pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "[$macro getName]: the clock pin is not driven by a clock gate"
  }
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set macro_box [$macro getBBox]
  set east [expr {$pin_x > ([$macro_box xMin] + [$macro_box xMax]) / 2}]
  lassign [fix_in_channel $gate $macro $east $pin_y] gate_x gate_y
  incr placed_gates
  puts [format "gate %s at (%.3f, %.3f), %.2f um from %s/clk" [$gate getName] \
    [expr {double($gate_x) / $units}] [expr {double($gate_y) / $units}] \
    [expr {hypot($gate_x - $pin_x, $gate_y - $pin_y) / $units}] [$macro getName]]
}
puts "placed $placed_gates macro clock gates"

# Place once for wire length to learn where the flops lie
global_placement -density $place_density
save_stage 3_1_global_place

# Add the spare clusters and fix the metal revision ties beside their readers
source [file dirname [info script]]/spares.tcl
global_connect
save_stage 3_2_spares

# Stitch the chains along that placement, the spare flops among them
source [file dirname [info script]]/scan_stitch.tcl
global_connect
save_stage 3_3_scan_stitch

# Place again for timing with the chains in
global_placement -timing_driven -density $place_density

# Buffer every port
buffer_ports
estimate_parasitics -placement

# Repair slews, loads and long wires, then setup at the slow corner
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

save_stage 3_place

# Find the reference banks, the registers beyond the collars and the solver's registers
set report $build_dir/reports/3_place.rpt
set ref_bank_outputs {}
foreach cell [get_cells -filter "ref_name == $macro_master" *] {
  if {[string match u_ref_tile.* [plain_name [get_full_name $cell]]]} {
    lappend ref_bank_outputs {*}[get_pins -of_objects $cell -filter "direction == output"]
  }
}
set beyond_collars {}
set solver_registers {}
set sample_registers {}
foreach cell [all_registers -cells] {
  set name [plain_name [get_full_name $cell]]
  if {![string match *.u_sram.* $name]} {
    lappend beyond_collars $cell
  }
  if {[string match u_sample_select.*solver* $name]} {
    lappend solver_registers $cell
  } elseif {[string match u_sample_select.* $name]} {
    lappend sample_registers $cell
  }
}
if {![llength $solver_registers]} {
  set solver_registers $sample_registers
}

# Append a line to the report
proc note {text} {
  global report
  set channel [open $report a]
  puts $channel $text
  close $channel
}

# Write the summary
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
close [open $report w]
note "Setup at the slow corner after placement and repair\n"
report_worst_slack -max -digits 1 >> $report
report_tns -digits 1 >> $report
report_design_area >> $report

# Count cells by threshold voltage
set counts [dict create R 0 L 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavor]} {
    dict incr counts $flavor
  }
}
set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
dict for {flavor count} $counts {
  note [format "cells %-2s %6d %5.1f%%" $flavor $count [expr {100.0 * $count / $cells}]]
}

# Report the reference read path and the solver's worst stage, or say what is missing
note "\nReference read path"
if {[llength $ref_bank_outputs] && [llength $beyond_collars]} {
  report_checks -path_delay max -through $ref_bank_outputs -to $beyond_collars \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
} else {
  note "MISSING: no reference bank outputs or no registers beyond the collars"
  puts "MISSING: reference read path"
}
note "\nSolver worst stage"
if {[llength $solver_registers]} {
  report_checks -path_delay max -to $solver_registers -format full_clock_expanded -digits 1 >> $report
} else {
  note "MISSING: no registers under u_sample_select"
  puts "MISSING: solver registers"
}

note "\nWorst paths"
report_checks -path_delay max -group_path_count 5 -sort_by_slack -digits 1 >> $report
puts "wrote $report"

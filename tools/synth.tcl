# Synthesis of plaice_lwe

lassign $argv file_list out_dir threads
set top plaice_lwe
set_thread_count $threads

# Read the SS libraries, RVT first for its time unit and the macro last
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {RVT LVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib

# Keep to flops with scan twins, and leave scan cells and latches to the
# layout flow. The reset synchronizers keep DFFASRHQNx1, the only flop with an
# asynchronous clear, and stay out of the chains.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDF* DHL* DLL*}

# Keep every register of the RTL under its own name and polarity, so that the
# sign-off check can pair them and the scan swap finds them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Group the cells by module for the counts, while optimizing across the borders
set_keep_hierarchy -all -across

# Read the design
set handle [open $file_list]
set files [split [string trim [read $handle]] "\n"]
close $handle
read_rtl -top $top {*}$files
read_sdc -read_dir /opt/signoff constraints/func.sdc

# Add 5% to the late cell derate of the constraints as room for what placement
# and repair lose. The macros keep their own 10%.
set_timing_derate -late -cell_delay 1.10

synthesize -stages $out_dir/stages

# Write the netlist and reports
write_netlist -flat -paths $out_dir/$top.v
report_results
report_results > $out_dir/results.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 10 > $out_dir/setup.rpt
report_cell_usage > $out_dir/cell_usage.rpt

# Read each variant's own cells and the variants that it holds
set own {}
set children {}
set handle [open $out_dir/cell_usage.rpt]
set variant ""
foreach line [split [read $handle] "\n"] {
  if {[regexp {^=== (.+) ===} $line -> variant]} {
    if {$variant eq "design hierarchy"} { set variant "" }
    if {$variant ne ""} { dict set own $variant {} }
  } elseif {$variant eq ""} {
    continue
  } elseif {[regexp {^\s+([0-9]+)\s+-\s+(\S+)$} $line -> count child] && $child ni {ports submodules}} {
    dict lappend children $variant $child $count
  } elseif {[regexp {^\s+([0-9]+)\s+([0-9.]+)\s+(\S+)$} $line -> count area cell] && $cell ne "cells"} {
    dict lappend own $variant $cell $count $area
  }
}
close $handle

# Count the places of each variant from the top down
set places [dict create $top 1]
set queue [list $top]
while {[llength $queue]} {
  set queue [lassign $queue parent]
  if {![dict exists $children $parent]} continue
  foreach {child count} [dict get $children $parent] {
    dict incr places $child [expr {$count * [dict get $places $parent]}]
    lappend queue $child
  }
}

# Sum cells, registers and area by module over its variants and places
foreach flavour {R L SL} { set flavour_cells($flavour) 0 }
dict for {variant cells} $own {
  if {![dict exists $places $variant]} continue
  set module [regsub {(__[0-9a-f]+)?(\$[0-9]+)?$} $variant ""]
  set times [dict get $places $variant]
  if {![info exists module_places($module)]} {
    set module_places($module) 0
    set module_cells($module) 0
    set module_registers($module) 0
    set module_area($module) 0.0
  }
  incr module_places($module) $times
  foreach {cell count area} $cells {
    incr module_cells($module) [expr {$count * $times}]
    set module_area($module) [expr {$module_area($module) + $area * $times}]
    if {[string match DFF* $cell] || [string match SDF* $cell]} { incr module_registers($module) [expr {$count * $times}] }
    foreach flavour {SL L R} {
      if {[string match *_ASAP7_75t_$flavour $cell]} { incr flavour_cells($flavour) [expr {$count * $times}] ; break }
    }
  }
}

# Write the counts with the share of each threshold voltage
set handle [open $out_dir/cells_by_module.rpt w]
puts $handle [format "%-22s %6s %8s %10s %10s" module places cells registers area_um2]
set total 0
foreach module [lsort [array names module_cells]] {
  puts $handle [format "%-22s %6d %8d %10d %10.1f" $module $module_places($module) $module_cells($module) $module_registers($module) $module_area($module)]
  incr total $module_cells($module)
}
puts $handle [format "%-22s %6s %8d" total "" $total]
foreach flavour {R L SL} {
  puts $handle [format "cells in %-4s %8d  %5.1f%%" $flavour $flavour_cells($flavour) [expr {100.0 * $flavour_cells($flavour) / $total}]]
}
close $handle
puts "cell counts by module in $out_dir/cells_by_module.rpt"

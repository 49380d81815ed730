# Stage loading by corner

source [file dirname [info script]]/settings.tcl
set build_dir $::env(FLOW_BUILD)

# Pick the corners, slow and fast unless the script names others
if {![info exists stage_corners]} {
  set stage_corners {slow fast}
}
set corner_suffix {slow _SS_ typical _TT_ fast _FF_}

# Read the kit
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}

# Read each corner's libraries, the macro's typical view in every corner
if {[llength $stage_corners] > 1} {
  define_corners {*}$stage_corners
}
foreach corner $stage_corners {
  set corner_libs [lmap lib $slow_libs {string map [list _SS_ [dict get $corner_suffix $corner]] $lib}]
  foreach lib $corner_libs {
    if {[llength $stage_corners] > 1} {
      read_liberty -corner $corner $lib
    } else {
      read_liberty $lib
    }
  }
}

read_db $::env(FLOW_INPUT_DB)

# Read extracted parasitics ahead of the constraints, whose port budgets time the tree with them
if {[info exists stage_parasitics]} {
  read_spef $stage_parasitics
}

# Constrain and set the wire model
if {![info exists stage_sdc]} {
  set stage_sdc $::env(FLOW_SDC)
}
read_sdc $stage_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use

# Give M8 and M9 the extraction rules' resistance, which the kit's layer data leaves at zero
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Free scan_en and test_mode, so that the shift and bypass paths stay repaired.
# A script that times one mode as sign-off does sets free_scan_en to 0.
if {![info exists free_scan_en] || $free_scan_en} {
  unset_case_analysis [get_ports {scan_en test_mode}]
}

set_routing_layers -signal $signal_layers -clock $clock_layers

# Save this stage as a database and a DEF
proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  write_def $build_dir/$name.def
  puts "saved $build_dir/$name.odb and .def"
}

# Append a line to the stage report
proc note {text} {
  global report
  set channel [open $report a]
  puts $channel $text
  close $channel
}

# Print and note the worst setup, total negative and worst hold slack of each corner
proc note_corner_timing {stage} {
  global stage_corners
  foreach corner $stage_corners {
    set line [format "corner %-5s %s: worst setup %6.1f ps, tns %8.1f ps, worst hold %6.1f ps" $corner $stage \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    puts $line
    note $line
  }
}

# Mean arrival of a clock's rising edge at its register and macro clock pins, in ps:
# the late arrival at the slow corner, the early one at the fast corner. The
# arrival properties take the worst over the loaded corners, which is the slow
# corner's for late arrivals and the fast corner's for early ones.
proc mean_clock_arrival {clock corner} {
  set property [expr {$corner eq "fast" ? "arrival_min_rise" : "arrival_max_rise"}]
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin $property]
    if {[string is double -strict $arrival]} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    error "no clock pin of $clock has an arrival"
  }
  return [expr {$sum / $count}]
}

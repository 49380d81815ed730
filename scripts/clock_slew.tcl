# Slew on the clock tree

set settings_dir [file dirname [info script]]/../flow
source $settings_dir/settings.tcl
set corner $::env(CHECK_CORNER)
set limit $::env(CHECK_LIMIT_PS)

# Read the kit at the corner
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty [string map [list _SS_ _${corner}_] $lib]
}
read_def $::env(CHECK_DEF)

# Time the mode with its parasitics and the built tree
set ::clock_tree_built 1
if {[info exists ::env(CHECK_SPEF)]} {
  read_spef $::env(CHECK_SPEF)
  puts "parasitics: $::env(CHECK_SPEF)"
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  puts "parasitics: estimated from the placement"
}
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Read the slew at every pin of the clock network
set pins 0
set over 0
set worst 0.0
set worst_pin ""
foreach inst [get_cells *] {
  foreach pin [get_pins -of_objects $inst] {
    if {![sta::is_clock $pin]} {
      continue
    }
    incr pins
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $limit} {
      incr over
      if {$over <= 10} {
        puts [format "over: %s %.1f ps" [get_full_name $pin] $slew]
      }
    }
  }
}
puts [format "clock pins %d, over %d, worst %.1f ps at %s" $pins $over $worst $worst_pin]
puts "done"

# Pin placement

source [file dirname [info script]]/load_design.tcl
source $build_dir/pin_plan.tcl

# Fix the core clock and reset at the south center
foreach entry $fixed_pins {
  lassign $entry port x y
  place_pin -pin_name $port -layer M5 -location [list $x $y] -pin_size {0.024 0.192} -force_to_die_boundary
}

# Hold each port group to its edge and span
foreach entry $pin_regions {
  lassign $entry side patterns low high
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  set_io_pin_constraint -pin_names $names -region $side:$low-$high
  puts "[llength $names] ports on $side from $low to $high um"
}

place_pins -hor_layers $horizontal_pin_layers -ver_layers $vertical_pin_layers -min_distance 0.096 -corner_avoidance 2.0

save_stage 2_3_pins

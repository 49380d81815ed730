# Pin placement

source [file dirname [info script]]/load_design.tcl
source $build_dir/pin_plan.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]

# Give a port one pin of the given layer and box in um
proc set_pin_shape {port layer x_low y_low x_high y_high} {
  global block tech units
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port in the design"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] {*}[lmap value [list $x_low $y_low $x_high $y_high] {
    expr {round($value * $units)}
  }]
  $bpin setPlacementStatus PLACED
}

# Place the ports whose pins the floorplan fixes
set fixed_ports {}
foreach entry $fixed_pins {
  set_pin_shape {*}$entry
  lappend fixed_ports [lindex $entry 0]
  dict set fixed_shapes [lindex $entry 0] [lrange $entry 1 end]
}
puts "[llength $fixed_ports] ports placed by the floorplan: $fixed_ports"

# Keep every other pin where the last release placed it, when its positions
# are given, so that the abstract of the block keeps them between releases
set position_file [file dirname [info script]]/pin_positions.tsv
if {[file exists $position_file]} {
  set channel [open $position_file]
  set placed $fixed_ports
  foreach line [split [read $channel] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign [split $line "\t"] port layer x_low y_low x_high y_high
    # Refuse a frozen position that the floorplan contradicts
    if {$port in $fixed_ports} {
      set frozen [list $layer {*}[lmap value [list $x_low $y_low $x_high $y_high] {expr {round($value * $units)}}]]
      set shape [dict get $fixed_shapes $port]
      set fixed [list [lindex $shape 0] {*}[lmap value [lrange $shape 1 end] {expr {round($value * $units)}}]]
      if {$frozen ne $fixed} {
        error "$position_file gives $port as $frozen, the floorplan as $fixed"
      }
      continue
    }
    if {[$block findBTerm $port] eq "NULL"} {
      error "$position_file names $port, which the design does not have"
    }
    set_pin_shape $port $layer $x_low $y_low $x_high $y_high
    lappend placed $port
  }
  close $channel
  set missing {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name ni {VDD VSS} && $name ni $placed} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    error "no position for [llength $missing] ports in $position_file: [lrange $missing 0 9]"
  }
  puts "[expr {[llength $placed] - [llength $fixed_ports]}] ports placed from $position_file"
} else {
  # Hold each other port group to its edge and span
  foreach entry $pin_regions {
    lassign $entry side patterns low high
    set names {}
    foreach pattern $patterns {
      foreach port [get_ports $pattern] {
        set name [get_full_name $port]
        if {$name ni $fixed_ports} {
          lappend names $name
        }
      }
    }
    set_io_pin_constraint -pin_names $names -region $side:$low-$high
    puts "[llength $names] ports on $side from $low to $high um"
  }

  place_pins -hor_layers $horizontal_pin_layers -ver_layers $vertical_pin_layers -min_distance 0.096 -corner_avoidance 2.0
}

save_stage 2_3_pins

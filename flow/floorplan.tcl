# Floorplan

source [file dirname [info script]]/load_design.tcl
source $build_dir/macros.tcl

# Create the outline and the rows
initialize_floorplan -die_area $die_area -core_area $core_area -site $site

# Lay the routing tracks on the kit's grid
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Find the macros by their hierarchical names
set block [ord::get_db_block]
set by_name [dict create]
foreach inst [$block getInsts] {
  dict set by_name [plain_name [$inst getName]] $inst
}

# Place the macro row and fix it
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($macro_halo * $dbu)}]
foreach entry $macro_row {
  lassign $entry name x y orient
  if {![dict exists $by_name $name]} {
    error "macro $name is not in the netlist"
  }
  set inst [dict get $by_name $name]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  odb::dbBox_create $inst $halo $halo $halo $halo
  puts "placed [$inst getName] at $x $y $orient"
}

# Cut the rows around the macros and insert taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Tap any row segment still without a tap, since tapcell can skip short rows beside macros
set tap_master [[ord::get_db] findMaster $tap_cell]
set tapped [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    lassign [$inst getLocation] tx ty
    dict lappend tapped $ty $tx
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set ry [$box yMin]
  set found 0
  if {[dict exists $tapped $ry]} {
    foreach tx [dict get $tapped $ry] {
      if {$tx >= $x0 && $tx < $x1} {
        set found 1
        break
      }
    }
  }
  if {!$found} {
    set tap [odb::dbInst_create $block $tap_master "TAP_CHANNEL_$added"]
    $tap setOrient [$row getOrient]
    $tap setLocation $x0 $ry
    $tap setPlacementStatus LOCKED
    incr added
  }
}
puts "added $added taps in short rows"

report_design_area
save_stage 2_1_floorplan

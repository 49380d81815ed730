# Routing of the changed nets of metal revision 1

source [file dirname [info script]]/../flow/settings.tcl
set build_dir $::env(FLOW_BUILD)
set_thread_count $route_threads

# Read the kit, the slow corner and the rewired layout
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_def $build_dir/7_1_change.def
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Put the supply pins back behind the signal pins, where the flow of release
# 1.2 has them, since the DEF lists them first and the abstract follows the
# database's order
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set io [$bterm getIoType]
  set sig [$bterm getSigType]
  set special [$bterm isSpecial]
  set pins {}
  foreach bpin [$bterm getBPins] {
    set boxes [lmap box [$bpin getBoxes] {list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    lappend pins [list [$bpin getPlacementStatus] $boxes]
  }
  odb::dbBTerm_destroy $bterm
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType $io
  $bterm setSigType $sig
  if {$special} {
    $bterm setSpecial
  }
  foreach pin $pins {
    set bpin [odb::dbBPin_create $bterm]
    foreach box [lindex $pin 1] {
      odb::dbBox_create $bpin {*}$box
    }
    $bpin setPlacementStatus [lindex $pin 0]
  }
}

# Read the nets that the change took the wires off
set channel [open $build_dir/metal1_nets.txt]
set changed_nets [split [string trim [read $channel]] "\n"]
close $channel
puts "routing [llength $changed_nets] changed nets"

# Route globally and in detail. Wires already in the layout are kept unless
# they must make way.
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $build_dir/reports/7_2_congestion.rpt -verbose
set drc_report $build_dir/reports/7_2_route_drc.rpt
file delete $drc_report
detailed_route \
  -output_drc $drc_report \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -droute_end_iter $route_iterations \
  -verbose 1
set violations 0
if {[file exists $drc_report]} {
  set violations [llength [regexp -all -inline {violation type} [read [open $drc_report]]]]
}
puts "routed with $violations violations"

# Check for opens among the changed nets
set opens 0
foreach name $changed_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    puts "open net $name"
    incr opens
  }
}
if {$violations + $opens > 0} {
  error "$violations routing violations and $opens changed nets without wire"
}

write_db $build_dir/7_2_route.odb
write_def $build_dir/7_2_route.def
puts "saved $build_dir/7_2_route.odb and .def"

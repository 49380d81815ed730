# Routing of the changed nets of metal revision 1

source [file dirname [info script]]/../flow/settings.tcl
set build_dir $::env(FLOW_BUILD)
set route_step $::env(ECO_ROUTE_STEP)
set_thread_count $route_threads

# Read the kit, the slow corner and the layout of this step
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_def $build_dir/[dict get {hold 7_1_change assemble 7_2_spliced} $route_step].def
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Read the nets that the change took the wires off
set channel [open $build_dir/metal1_nets.txt]
set changed_nets [split [string trim [read $channel]] "\n"]
close $channel
set changed [dict create]
foreach name $changed_nets {
  dict set changed $name 1
}

# Check for routing violations and for changed nets without wire
proc check_route {drc_report} {
  global block changed_nets
  set violations 0
  if {[file exists $drc_report]} {
    set violations [llength [regexp -all -inline {violation type} [read [open $drc_report]]]]
  }
  set opens 0
  foreach name $changed_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      puts "open net $name"
      incr opens
    }
  }
  puts "routing check: $violations violations, $opens changed nets without wire"
  if {$violations + $opens > 0} {
    error "$violations routing violations and $opens changed nets without wire, see $drc_report"
  }
}

if {$route_step eq "hold"} {
  # Hold every other net where it is: make it special, with its wires as
  # special wires of the same shapes, so that the router takes them as fixed
  # metal and routes the changed nets alone
  set held 0
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          error "net [$net getName] has a via that is not a technology via"
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
  }
  puts "held $held nets as special wires, routing [llength $changed_nets] changed nets"

  # Route the changed nets globally and in detail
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
  check_route $drc_report
  write_def $build_dir/7_2_held.def
  puts "saved $build_dir/7_2_held.def"
} else {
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

  # Check the wires of release 1.2 and the new ones together
  set drc_report $build_dir/reports/7_2_spliced_drc.rpt
  file delete $drc_report
  drt::check_drc -output_file $drc_report
  check_route $drc_report
  write_db $build_dir/7_2_route.odb
  write_def $build_dir/7_2_route.def
  puts "saved $build_dir/7_2_route.odb and .def"
}

# Scan flop swap

source [file dirname [info script]]/load_design.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Find or make the scan enable net
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  error "port scan_en is missing"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# Pick the plain flops that have a scan twin
set swaps {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} $master -> base flavor]} {
    continue
  }
  set skip 0
  foreach pattern $scan_excluded {
    if {[string match $pattern [plain_name [$inst getName]]]} {
      set skip 1
    }
  }
  if {$skip} {
    continue
  }
  lappend swaps [list $inst [dict get $scan_flop_map $base]_ASAP7_75t_$flavor]
}

# Replace each flop by its twin under the same name
foreach swap $swaps {
  lassign $swap inst twin_name
  set twin [$db findMaster $twin_name]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }

  # Hold SI on the flop's own data until the chains are stitched
  [$scan_flop findITerm SE] connect $enable_net
  if {[dict exists $connections D]} {
    [$scan_flop findITerm SI] connect [dict get $connections D]
  }
}
puts "swapped [llength $swaps] flops for scan flops"

save_stage 2_2_scan_swap

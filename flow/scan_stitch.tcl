# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]

# Collect the scan flops with their clock domain and place
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_source [$inst findITerm CLK]]
  if {$domain ni {clk_core clk_axi}} {
    error "scan flop [$inst getName] is clocked from '$domain'"
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst $domain $x $y]
}
set total [llength $flops]
puts "stitching $total scan flops into $scan_chains chains"

# Order each domain along columns that snake up and down from west to east
set column_width [expr {round($scan_column_width * [$block getDbUnitsPerMicron])}]
set order {}
foreach domain {clk_core clk_axi} {
  set keyed {}
  foreach entry $flops {
    lassign $entry inst flop_domain x y
    if {$flop_domain eq $domain} {
      set column [expr {$x / $column_width}]
      lappend keyed [list [expr {$column * 1000000000 + ($column % 2 ? -$y : $y)}] $entry]
    }
  }
  foreach item [lsort -integer -index 0 $keyed] {
    lappend order [lindex $item 1]
  }
}

# Connect a pin to a port's net, making the net when the port has none
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Cut the order into chains of equal length and stitch them
set lockup_master [$db findMaster $lockup_cell]
set base [expr {$total / $scan_chains}]
set extra [expr {$total % $scan_chains}]
set start 0
set lockups 0
set constant_nets {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  set members [lrange $order $start [expr {$start + $length - 1}]]
  incr start $length

  # End the chain on the nearest flop that does not sample a port, so that no
  # synchronizer's first stage drives scan_out, and that is no spare, which a
  # metal change may later connect to a port
  for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
    set last [lindex $members $index 0]
    set data [[$last findITerm D] getNet]
    if {[string match spare_* [$last getName]]} continue
    if {$data eq "NULL" || [llength [$data getBTerms]] == 0} {
      set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]
      break
    }
  }

  set previous_net [port_net $block "scan_in\[$chain\]"]
  set previous_domain ""
  set previous_clock ""
  foreach entry $members {
    lassign $entry inst domain x y
    set clock_net [[$inst findITerm CLK] getNet]

    # Hold the data for half a cycle where the chain changes clock tree
    if {$previous_domain ne "" && $domain ne $previous_domain} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$lockups"]
      set latch_net [odb::dbNet_create $block "scan_lockup_$lockups\_q"]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect $previous_clock
      [$latch findITerm Q] connect $latch_net
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      set previous_net $latch_net
      incr lockups
      puts "chain $chain: lockup latch from $previous_domain to $domain"
    }

    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous_net
    set previous_net [output_net $block $inst QN]
    set previous_domain $domain
    set previous_clock $clock_net
  }

  # Drive the scan output from the last flop, through the port buffer where synthesis left one
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$out_port getNet]
  set port_buffer ""
  if {$out_net ne "NULL" && [llength [$out_net getITerms]] == 1} {
    set driver [lindex [$out_net getITerms] 0]
    if {[string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set port_buffer [$driver getInst]
    }
  }
  if {$port_buffer ne ""} {
    set buffer_input [$port_buffer findITerm A]
    set constant_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $previous_net
  } else {
    set constant_net $out_net
    if {$out_net ne "NULL"} {
      $out_port disconnect
    }
    $out_port connect $previous_net
  }
  lappend constant_nets $constant_net
  puts "chain $chain: [llength $members] flops from scan_in\[$chain\] to scan_out\[$chain\]"
}

# Remove the tie cells that held the scan outputs low and now drive nothing
set removed 0
foreach net [lsort -unique $constant_nets] {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 1} {
    continue
  }
  set tie [[lindex [$net getITerms] 0] getInst]
  if {[string match TIE* [[$tie getMaster] getName]]} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "stitched $total flops, $lockups lockup latches, removed $removed tie cells"

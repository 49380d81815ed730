# Spare cell clusters

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Collect what a spare may not overlap: fixed cells, and macros with their halo
set halo [expr {round($macro_halo * $units)}]
set taken {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend taken [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  } elseif {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc is_free {x0 y0 x1 y1} {
  global taken
  foreach box $taken {
    lassign $box bx0 by0 bx1 by1
    if {$bx1 > $x0 && $bx0 < $x1 && $by1 > $y0 && $by0 < $y1} {
      return 0
    }
  }
  return 1
}

# Find the row segment that holds the point, or the nearest one above or below
proc row_at {x y} {
  global block
  set best ""
  set best_distance ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x >= [$box xMax]} continue
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  return $best
}

# Place a cell at the free sites nearest to x in a row, searching both ways
proc place_in_row {inst row x} {
  global taken
  set box [$row getBBox]
  set step [[$row getSite] getWidth]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set start [expr {[$box xMin] + (($x - [$box xMin]) / $step) * $step}]
  for {set offset 0} {$offset < 400} {incr offset} {
    foreach candidate [list [expr {$start + $offset * $step}] [expr {$start - $offset * $step}]] {
      if {$candidate < [$box xMin] || $candidate + $width > [$box xMax]} continue
      if {[is_free $candidate [$box yMin] [expr {$candidate + $width}] [expr {[$box yMin] + $height}]]} {
        $inst setOrient [$row getOrient]
        $inst setLocation $candidate [$box yMin]
        $inst setPlacementStatus FIRM
        lappend taken [list $candidate [$box yMin] [expr {$candidate + $width}] [expr {[$box yMin] + $height}]]
        return $candidate
      }
    }
  }
  error "no free sites for [$inst getName] in [$row getName]"
}

# Find the clock domain of the nearest scan flops
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops [list $inst {*}[$inst getLocation]]
  }
}
proc nearest_domain {x y} {
  global scan_flops
  set distances {}
  foreach entry $scan_flops {
    lassign $entry inst flop_x flop_y
    lappend distances [list [expr {abs($flop_x - $x) + abs($flop_y - $y)}] $inst]
  }
  set votes [dict create clk_core 0 clk_axi 0]
  foreach entry [lrange [lsort -integer -index 0 $distances] 0 15] {
    set domain [clock_source [[lindex $entry 1] findITerm CLK]]
    if {[dict exists $votes $domain]} {
      dict incr votes $domain
    }
  }
  return [expr {[dict get $votes clk_axi] > [dict get $votes clk_core] ? "clk_axi" : "clk_core"}]
}

# Number the clusters group by group, column by column and row by row
set centres {}
foreach group $spare_grid {
  lassign $group columns rows
  foreach column $columns {
    foreach row $rows {
      lappend centres [list $column $row]
    }
  }
}

set scan_enable_net [[$block findBTerm scan_en] getNet]
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set spare_cells {}
set spare_flops {}
set spare_nets {}
set domains [dict create clk_core 0 clk_axi 0]

# Make one cluster of the given content around a point in database units
proc add_cluster {prefix x y content} {
  global block db units row_height spare_cells spare_flops spare_nets domains scan_enable_net

  # Make the ties first, since every other cell's inputs hang on them
  set tie_nets [dict create]
  foreach {kind cell count tie} $content {
    if {$kind ni {tiehi tielo}} continue
    set inst [odb::dbInst_create $block [$db findMaster $cell] ${prefix}_${kind}_0]
    set level [expr {$kind eq "tiehi" ? "high" : "low"}]
    set net [odb::dbNet_create $block ${prefix}_$level]
    [$inst findITerm [expr {$kind eq "tiehi" ? "H" : "L"}]] connect $net
    dict set tie_nets $level $net
    lappend spare_nets $net
  }

  # Make the flops and gates with every input on the tie of their kind
  set domain [nearest_domain $x $y]
  foreach {kind cell count tie} $content {
    if {$kind in {tiehi tielo}} continue
    for {set number 0} {$number < $count} {incr number} {
      set inst [odb::dbInst_create $block [$db findMaster $cell] ${prefix}_${kind}_$number]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getSigType] in {SIGNAL CLOCK}} {
          set pin [[$iterm getMTerm] getName]
          if {$kind eq "dff" && $pin eq "CLK"} {
            $iterm connect [[$block findBTerm $domain] getNet]
          } elseif {$kind eq "dff" && $pin eq "SE"} {
            $iterm connect $scan_enable_net
          } elseif {$kind eq "dff" && $pin eq "SI"} {
            continue
          } else {
            $iterm connect [dict get $tie_nets $tie]
          }
        }
      }
      if {$kind eq "dff"} {
        lappend spare_flops $inst
        dict incr domains $domain
      }
    }
  }

  # Place the cluster in three rows centred on its point, the flops first
  set members {}
  foreach {kind cell count tie} $content {
    set total [expr {$kind in {tiehi tielo} ? 1 : $count}]
    for {set number 0} {$number < $total} {incr number} {
      lappend members [$block findInst ${prefix}_${kind}_$number]
    }
  }
  set width 0
  foreach inst $members {
    incr width [[$inst getMaster] getWidth]
  }
  set share [expr {$width / 3}]
  set line 0
  set filled 0
  set row [row_at $x [expr {$y - $row_height}]]
  set cursor [expr {$x - $share / 2}]
  foreach inst $members {
    if {$filled >= $share && $line < 2} {
      incr line
      set filled 0
      set row [row_at $x [expr {$y + ($line - 1) * $row_height}]]
      set cursor [expr {$x - $share / 2}]
    }
    if {$row eq ""} {
      error "$prefix: no row at ([expr {double($x) / $units}], [expr {double($y) / $units}]) um"
    }
    set placed [place_in_row $inst $row $cursor]
    set cursor [expr {$placed + [[$inst getMaster] getWidth]}]
    incr filled [[$inst getMaster] getWidth]
    lappend spare_cells $inst
  }
}

# Add the clusters of the logic band
set index 0
foreach centre $centres {
  lassign $centre centre_x centre_y
  add_cluster [format "spare_%02d" $index] [expr {[$core xMin] + round($centre_x * $units)}] \
    [expr {[$core yMin] + round($centre_y * $units)}] $spare_cluster
  incr index
}
set band_clusters $index

# Find the macro pin channels, one between each pair of macros whose pin sides face
set channels [dict create]
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getName] ne $macro_master} continue
  set box [$macro getBBox]
  lassign [[$macro findITerm clk] getAvgXY] found pin_x pin_y
  set east [expr {$pin_x > ([$box xMin] + [$box xMax]) / 2}]
  set edge [expr {$east ? [$box xMax] : [$box xMin]}]
  set facing ""
  foreach other [$block getInsts] {
    if {$other eq $macro || [[$other getMaster] getName] ne $macro_master} continue
    set other_box [$other getBBox]
    set gap [expr {$east ? [$other_box xMin] - $edge : $edge - [$other_box xMax]}]
    if {$gap > 0 && $gap <= round(2 * $channel_width * $units)} {
      set facing [expr {$east ? [$other_box xMin] : [$other_box xMax]}]
    }
  }
  if {$facing eq ""} continue
  set x [expr {($edge + $facing) / 2}]
  dict set channels $x [expr {([$box yMin] + [$box yMax]) / 2}]
}
if {[dict size $channels] != $macro_channels} {
  error "found [dict size $channels] macro pin channels, not $macro_channels"
}

# Add a small cluster at mid-height in each channel, ahead of the collars and hold buffers
foreach x [lsort -integer [dict keys $channels]] {
  add_cluster [format "spare_%02d" $index] $x [dict get $channels $x] $spare_channel_cluster
  incr index
}
puts [format "added %d spare clusters (%d in the band, %d in the macro channels) of %d cells, %d flops on clk_core and %d on clk_axi" \
  $index $band_clusters [expr {$index - $band_clusters}] [llength $spare_cells] \
  [dict get $domains clk_core] [dict get $domains clk_axi]]

# Set each metal revision bit's ties side by side where placement put the driving one
set revision_cells {}
for {set bit 0} {$bit < 8} {incr bit} {
  set pair {}
  foreach level {high low} {
    set inst [$block findInst "u_axi_regs.gen_revision\\\[$bit\\\].u_bit.u_tie_$level"]
    if {$inst eq "NULL"} {
      set inst [$block findInst "u_axi_regs.gen_revision\[$bit\].u_bit.u_tie_$level"]
    }
    if {$inst eq "NULL"} {
      error "metal revision bit $bit has no tie cell u_tie_$level"
    }
    lappend pair $inst
  }
  set driver ""
  foreach inst $pair {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
        set driver $inst
      }
    }
  }
  if {$driver eq ""} {
    error "metal revision bit $bit: neither tie drives a reader"
  }
  lassign [$driver getLocation] x y
  set row [row_at $x $y]
  set placed [place_in_row $driver $row $x]
  foreach inst $pair {
    if {$inst ne $driver} {
      place_in_row $inst $row [expr {$placed + [[$driver getMaster] getWidth]}]
    }
  }
  lappend revision_cells {*}$pair
}
puts "placed 8 metal revision bits, [llength $revision_cells] tie cells"

# Keep every spare gate and tie, the revision ties and the tie nets out of
# repair and resizing. The flops stay free, because stitching, the clock tree
# and the buffering of scan_en must reconnect their pins.
foreach inst [concat $spare_cells $revision_cells] {
  if {[lsearch -exact $spare_flops $inst] < 0} {
    $inst setDoNotTouch 1
  }
}
foreach net $spare_nets {
  $net setDoNotTouch 1
}
foreach inst $revision_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}

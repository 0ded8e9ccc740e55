# Spare islands

# The metal-only stage finds spares by these names and masters, so every
# island holds the same mix: the design's scan flop (found below), RVT gates
# of x1 drive, a BUFx2 and its own tie cells.
set island_mix {
  flop  {}                  2
  nand2 NAND2x1_ASAP7_75t_R 2
  nor2  NOR2x1_ASAP7_75t_R  2
  inv   INVx1_ASAP7_75t_R   2
  aoi22 AOI22x1_ASAP7_75t_R 1
  oai22 OAI22x1_ASAP7_75t_R 1
  ao22  AO22x1_ASAP7_75t_R  1
  xor2  XOR2x1_ASAP7_75t_R  1
  buf   BUFx2_ASAP7_75t_R   1
  tiehi TIEHIx1_ASAP7_75t_R 1
  tielo TIELOx1_ASAP7_75t_R 1
}
set island_size 0
foreach {kind master count} $island_mix {
  incr island_size $count
}

set block [ord::get_db_block]
set db [ord::get_db]
set micron [ord::microns_to_dbu 1.0]
set bin [expr {5 * $micron}]
set reach [ord::microns_to_dbu $spare_island_reach]

# count the logic cells and find the most common scan flop
set logic {}
set flop_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  lappend logic $inst
  if {[string match SDF* [$master getName]]} {
    dict incr flop_masters [$master getName]
  }
}
set flop_master ""
set most 0
foreach {name count} $flop_masters {
  if {$count > $most} {
    set flop_master $name
    set most $count
  }
}
if {$flop_master eq ""} {
  error "spares: no scan flop in the level"
}
set islands_wanted [expr {max(1, round($spare_island_share * [llength $logic] / $island_size))}]
puts "spares: [llength $logic] logic cells, $islands_wanted islands of $island_size cells wanted, flops $flop_master"

# gather the macros with their halo, the blockages and the fences
set halo [ord::microns_to_dbu $macro_row_halo]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# cut a row into the spans that stand clear of every keep-out by a margin
proc free_spans {left bottom right top keepouts margin} {
  set spans [list [list $left $right]]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {$y0 - $margin >= $top || $y1 + $margin <= $bottom} {
      continue
    }
    set cut {}
    foreach span $spans {
      lassign $span from to
      if {$x1 + $margin <= $from || $x0 - $margin >= $to} {
        lappend cut $span
        continue
      }
      if {$x0 - $margin > $from} {
        lappend cut [list $from [expr {$x0 - $margin}]]
      }
      if {$x1 + $margin < $to} {
        lappend cut [list [expr {$x1 + $margin}] $to]
      }
    }
    set spans $cut
  }
  return $spans
}

# keep an island, at most 2.7 um wide, 1 um clear of every keep-out
set island_clearance $micron
set island_half_width [expr {27 * $micron / 20}]

# find the standard-cell area row by row, and the spans wide enough for an island
set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set site_width [[[lindex $rows 0] getSite] getWidth]
set rows_bottom [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] yMin}]]
set rows_top [tcl::mathfunc::max {*}[lmap row $rows {[$row getBBox] yMax}]]
set free_rows {}
set island_spans {}
foreach row $rows {
  set box [$row getBBox]
  set index [expr {([$box yMin] - $rows_bottom) / $row_height}]
  foreach span [free_spans [$box xMin] [$box yMin] [$box xMax] [$box yMax] $keepouts 0] {
    dict lappend free_rows $index $span
  }

  # keep the rows next to the core edge free, as an island spans three rows
  if {[$box yMin] - $rows_bottom < $row_height || $rows_top - [$box yMax] < $row_height} {
    continue
  }
  foreach span [free_spans [$box xMin] [$box yMin] [$box xMax] [$box yMax] $keepouts $island_clearance] {
    lassign $span from to
    if {$to - $from >= 2 * $island_half_width} {
      lappend island_spans [list $from $to [$box yMin]]
    }
  }
}

# tell whether a point lies in the standard-cell area
proc in_free_rows {x y} {
  global free_rows rows_bottom row_height
  set index [expr {int(floor(double($y - $rows_bottom) / $row_height))}]
  if {![dict exists $free_rows $index]} {
    return 0
  }
  foreach span [dict get $free_rows $index] {
    if {$x >= [lindex $span 0] && $x < [lindex $span 1]} {
      return 1
    }
  }
  return 0
}

# give the point of the nearest span that holds an island
proc island_site {x y} {
  global island_spans island_half_width
  set best ""
  set best_distance 0
  foreach span $island_spans {
    lassign $span from to row_y
    set site_x [expr {min(max($x, $from + $island_half_width), $to - $island_half_width)}]
    set distance [expr {hypot($site_x - $x, $row_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $site_x $row_y]
      set best_distance $distance
    }
  }
  return $best
}

# give the distance from a point to the nearest island
proc island_distance {x y} {
  global islands
  set nearest Inf
  foreach island $islands {
    set nearest [expr {min($nearest, hypot([lindex $island 0] - $x, [lindex $island 1] - $y))}]
  }
  return $nearest
}

# Count the logic cells in bins of 5 um, keeping the bins that reach into
# the standard-cell area. Buffers don't count, since those on long wires,
# as in the die's margins, are no place for a change.
set core [$block getCoreArea]
set origin_x [$core xMin]
set origin_y [$core yMin]
set bin_cells {}
foreach inst $logic {
  if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set i [expr {(([$box xMin] + [$box xMax]) / 2 - $origin_x) / $bin}]
  set j [expr {(([$box yMin] + [$box yMax]) / 2 - $origin_y) / $bin}]
  dict incr bin_cells "$i $j"
}
set occupied {}
foreach key [lsort [dict keys $bin_cells]] {
  lassign $key i j
  set x [expr {$origin_x + $i * $bin + $bin / 2}]
  set y [expr {$origin_y + $j * $bin + $bin / 2}]
  foreach offset {{0 0} {-2 -2} {-2 2} {2 -2} {2 2}} {
    if {[in_free_rows [expr {$x + [lindex $offset 0] * $micron}] [expr {$y + [lindex $offset 1] * $micron}]]} {
      dict set occupied $key [list $x $y [dict get $bin_cells $key]]
      break
    }
  }
}
set logic_area [expr {[dict size $occupied] * double($bin) * $bin}]

# Take the widest pitch, at most the one that keeps every cell within reach,
# whose grid holds the share that the focus instances don't take. A tile
# gets an island at its logic's centroid when it is at least 40% logic.
set focus_islands 0
foreach {instance count} $spare_island_focus {
  incr focus_islands $count
}
set grid_islands [expr {max(1, $islands_wanted - $focus_islands)}]
proc grid_tiles {pitch} {
  global occupied origin_x origin_y bin
  set tiles {}
  dict for {key entry} $occupied {
    lassign $entry x y cells
    dict lappend tiles "[expr {int(($x - $origin_x) / $pitch)}] [expr {int(($y - $origin_y) / $pitch)}]" $entry
  }
  set full {}
  foreach key [lsort -dictionary [dict keys $tiles]] {
    if {[llength [dict get $tiles $key]] * double($bin) * $bin >= 0.4 * $pitch * $pitch} {
      lappend full [dict get $tiles $key]
    }
  }
  return $full
}
set pitch [expr {$reach * sqrt(2)}]
while {$pitch > 2 * $bin && [llength [grid_tiles $pitch]] < $grid_islands} {
  set pitch [expr {$pitch - $micron / 2.0}]
}
puts [format "spares: logic area %.0f um2, grid pitch %.1f um for %d islands" \
  [expr {$logic_area / $micron / $micron}] [expr {$pitch / $micron}] $grid_islands]

set islands {}
foreach entries [grid_tiles $pitch] {
  set weight 0
  set sum_x 0.0
  set sum_y 0.0
  foreach entry $entries {
    lassign $entry x y cells
    incr weight $cells
    set sum_x [expr {$sum_x + $x * $cells}]
    set sum_y [expr {$sum_y + $y * $cells}]
  }
  lappend islands [concat [island_site [expr {$sum_x / $weight}] [expr {$sum_y / $weight}]] grid]
}
set grid_count [llength $islands]

# Add the focus instances' islands at the sub-tiles of half the pitch that
# hold most of their placed cells, clear of the islands already there.
foreach {instance count} $spare_island_focus {
  set tiles {}
  foreach inst [$block getInsts] {
    if {![string match $instance.* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend tiles "[expr {int(($x - $origin_x) / ($pitch / 2))}] [expr {int(($y - $origin_y) / ($pitch / 2))}]" [list $x $y]
  }
  if {[dict size $tiles] == 0} {
    error "spares: no placed cell of $instance"
  }
  set ranked {}
  dict for {key points} $tiles {
    lappend ranked [list [llength $points] $key $points]
  }
  set added 0
  foreach entry [lsort -integer -decreasing -index 0 [lsort -dictionary -index 1 $ranked]] {
    if {$added == $count} {
      break
    }
    set points [lindex $entry 2]
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set site [island_site [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
    if {[island_distance {*}$site] < $pitch / 4} {
      continue
    }
    lappend islands [concat $site $instance]
    incr added
  }
  puts "spares: $added islands at $instance"
}
set focus_count [expr {[llength $islands] - $grid_count}]

# Add islands where logic is still out of reach, each where it serves the
# most bins. A bin that no island can reach, such as one in a buffer
# channel, is left and reported.
set aim [expr {$reach - $bin / sqrt(2)}]
set unreachable 0
while 1 {
  set uncovered {}
  dict for {key bin_entry} $occupied {
    lassign $bin_entry x y
    if {[island_distance $x $y] > $aim} {
      lappend uncovered [list $x $y]
    }
  }
  if {[llength $uncovered] == 0} {
    break
  }
  set best ""
  set best_served 0
  foreach point $uncovered {
    set served 0
    foreach other $uncovered {
      if {hypot([lindex $point 0] - [lindex $other 0], [lindex $point 1] - [lindex $other 1]) <= $aim} {
        incr served
      }
    }
    if {$served > $best_served} {
      set best $point
      set best_served $served
    }
  }
  lassign $best x y
  set site [island_site $x $y]
  if {hypot([lindex $site 0] - $x, [lindex $site 1] - $y) > $aim} {
    dict unset occupied "[expr {($x - $origin_x) / $bin}] [expr {($y - $origin_y) / $bin}]"
    incr unreachable
    continue
  }
  lappend islands [concat $site reach]
}
set reach_count [expr {[llength $islands] - $grid_count - $focus_count}]
puts "spares: $grid_count islands on the grid, $focus_count at the focus instances,\
  $reach_count more to reach the rest, $unreachable bins out of reach"

# Make each island's cells, three rows high, and tie every input: pins
# named B go high, all others low, the flops' D included. The flops take the
# core clock and scan_en, and the chains are stitched after.
set clock_net [[$block findBTerm $spare_island_clock] getNet]
set enable_net [scan_port_net scan_en]
set spare_insts {}
set spare_flops {}
set spare_nets {}
set mix_width 0
foreach {kind master count} $island_mix {
  if {$kind eq "flop"} {
    set master $flop_master
  }
  set mix_width [expr {$mix_width + $count * [[$db findMaster $master] getWidth]}]
}
set row_width [expr {$mix_width / 3}]
set index 0
foreach island $islands {
  lassign $island centre_x row_y origin
  set high [odb::dbNet_create $block spare_island_${index}_high]
  set low [odb::dbNet_create $block spare_island_${index}_low]
  lappend spare_nets $high $low
  set x [expr {$centre_x - $row_width / 2}]
  set y [expr {$row_y - $row_height}]
  foreach {kind master count} $island_mix {
    if {$kind eq "flop"} {
      set master $flop_master
    }
    for {set k 0} {$k < $count} {incr k} {
      set inst [odb::dbInst_create $block [$db findMaster $master] spare_island_${index}_${kind}_$k]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        set pin [$mterm getName]
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {$kind eq "tiehi"} {
          $iterm connect $high
        } elseif {$kind eq "tielo"} {
          $iterm connect $low
        } elseif {[$mterm getIoType] ne "INPUT" || $pin eq "SI"} {
          continue
        } elseif {$pin eq "CLK"} {
          $iterm connect $clock_net
        } elseif {$pin eq "SE"} {
          $iterm connect $enable_net
        } elseif {[string match B* $pin]} {
          $iterm connect $high
        } else {
          $iterm connect $low
        }
      }

      # line the cells up from the lowest row, on the site grid
      set width [[$db findMaster $master] getWidth]
      if {$x + $width / 2 > $centre_x + $row_width / 2 && $y < $row_y + $row_height} {
        set x [expr {$centre_x - $row_width / 2}]
        set y [expr {$y + $row_height}]
      }
      $inst setLocation [expr {int(round($x / $site_width)) * $site_width}] $y
      $inst setPlacementStatus PLACED
      if {$kind eq "flop"} {
        lappend spare_flops $inst
      } else {
        lappend spare_insts $inst
      }
      set x [expr {$x + $width}]
    }
  }
  puts [format "spares: island %d at (%.2f %.2f), %s" $index [expr {$centre_x / $micron}] \
    [expr {double($row_y) / $micron}] $origin]
  incr index
}

# keep repair off the spare gates, ties and tie nets
foreach object [concat $spare_insts $spare_nets] {
  $object setDoNotTouch 1
}
set island_cells [expr {[llength $islands] * $island_size}]
puts [format "spares: %d islands, %d cells, %.2f%% of %d logic cells" [llength $islands] $island_cells \
  [expr {100.0 * $island_cells / [llength $logic]}] [llength $logic]]

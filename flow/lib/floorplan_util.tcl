# Floorplan procedures

# round up to a whole number of steps
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# find instances by name or cell name, in name order
proc find_insts {pattern {blocks_only 0}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {$blocks_only && ![[$inst getMaster] isBlock]} {
      continue
    }
    if {[string match $pattern [$inst getName]] || [string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# place a macro on the track grid and hold it there
proc place_macro_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# list the port names that patterns and bit ranges give
proc ports_of {patterns} {
  set ports {}
  foreach pattern $patterns {
    # expand a bit range such as ing_record[63:0]
    if {[regexp {^(.*)\[([0-9]+):([0-9]+)\]$} $pattern -> bus high low]} {
      for {set bit $low} {$bit <= $high} {incr bit} {
        lappend ports "$bus\[$bit\]"
      }
      continue
    }
    foreach port [get_ports -quiet $pattern] {
      lappend ports [get_full_name $port]
    }
  }
  return [lsort -unique $ports]
}

# give the lowest, highest and mean pin centre of ports along one axis
proc pin_span {patterns axis} {
  set values {}
  foreach port [ports_of $patterns] {
    set box [[[ord::get_db_block] findBTerm $port] getBBox]
    lappend values [ord::dbu_to_microns [expr {$axis eq "x" ? [$box xCenter] : [$box yCenter]}]]
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]
}

# find the registers that drive ports, or that ports drive, with no register between
proc port_registers {patterns} {
  set registers {}
  foreach port [ports_of $patterns] {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {[$bterm getIoType] eq "OUTPUT"} {
      set cells [get_fanin -to [get_ports $port] -flat -only_cells -startpoints_only]
    } else {
      set cells [get_fanout -from [get_ports $port] -flat -only_cells -endpoints_only]
    }
    foreach cell $cells {
      set inst [sta::sta_to_db_inst $cell]
      if {[$inst getMaster] ne "NULL" && [[$inst getMaster] isSequential]} {
        lappend registers $inst
      }
    }
  }
  return [lsort -unique $registers]
}

# share a stretch of an edge between pin groups by pin count, in the order given
proc constrain_pin_groups {edge from to groups} {
  set counts {}
  set total 0
  foreach group $groups {
    set count [llength [ports_of $group]]
    lappend counts $count
    incr total $count
  }
  set descending [expr {$edge in {left right}}]
  set position [expr {$descending ? $to : $from}]
  set length [expr {$to - $from}]
  foreach group $groups count $counts {
    set size [expr {$length * $count / double($total)}]
    set next [expr {$descending ? $position - $size : $position + $size}]
    set low [expr {min($position, $next)}]
    set high [expr {max($position, $next)}]
    set_io_pin_constraint -pin_names [ports_of $group] -region [format "%s:%.3f-%.3f" $edge $low $high]
    puts [format "pins: %-40s %3d on %s %.2f-%.2f" [join $group] $count $edge $low $high]
    set position $next
  }
}

# add up cell area, a flop counted as its scan twin
proc inst_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
      set master [[ord::get_db] findMaster $twin]
    }
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

# add up the area of a region's spare cells
proc spare_area {name} {
  global spare_cells
  set area 0.0
  foreach {cell count} [dict get $spare_cells $name] {
    set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_R]
    set area [expr {$area + $count * [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

# fence cells into a box that no other cell may enter
proc create_fence {name insts box} {
  set block [ord::get_db_block]
  lassign $box x1 y1 x2 y2
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "region: %s, %d cells, %.1f um2 of cells in %.1f x %.1f um at (%.1f %.1f)" \
    $name [llength $insts] [inst_area $insts] [expr {$x2 - $x1}] [expr {$y2 - $y1}] $x1 $y1]
  return $region
}

# keep a box for buffers only
proc create_channel {box} {
  lassign $box x1 y1 x2 y2
  set blockage [odb::dbBlockage_create [ord::get_db_block] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]]
  $blockage setSoft
  puts [format "channel: %.1f x %.1f um at (%.1f %.1f), buffers only" [expr {$x2 - $x1}] [expr {$y2 - $y1}] $x1 $y1]
  return $blockage
}

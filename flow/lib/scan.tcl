# Scan swap and stitching

# name the scan flop with the same edge and drive
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive suffix]} {
    return SDF${edge}${drive}_$suffix
  }
  return ""
}

# add up standard-cell area as it will be after the swap
proc scan_cell_area {} {
  set db [ord::get_db]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
      set master [$db findMaster $twin]
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set unit [$db getDbuPerMicron]
  return [expr {$area / $unit / $unit}]
}

# swap every flop for its scan twin, keeping name and connections
proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped 0
  set missing {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin eq ""} {
      if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        lappend missing "[$inst getName] ([$master getName])"
      }
      continue
    }

    # record the connections, since the twin has more pins than the flop
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }

    # rebuild the instance under its own name on the twin
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach {pin net} $connections {
      [$inst findITerm $pin] connect $net
    }
    incr swapped
  }
  puts "scan: $swapped flops swapped for their scan twins"
  foreach flop $missing {
    puts "scan: no scan twin for $flop"
  }
  return $swapped
}

# find the net of a test port
proc scan_port_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan: no port $port"
  }
  return [$bterm getNet]
}

# stitch each clock's scan flops into chains, by location
proc stitch_scan_chains {chains first_port pin_edge sync_pattern} {
  set block [ord::get_db_block]
  set enable [scan_port_net scan_en]
  set test_mode [scan_port_net test_mode]
  set port $first_port

  foreach {clock count} $chains {
    # collect the scan flops of this clock
    set flops {}
    foreach cell [all_registers -cells -clock $clock -edge_triggered] {
      set inst [sta::sta_to_db_inst $cell]
      if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend flops $inst
      }
    }
    set total [llength $flops]
    if {$total < $count} {
      error "scan: $total flops on $clock for $count chains"
    }

    # cut the flops into bands across the pin edge, one band a chain
    set across [expr {$pin_edge in {left right} ? 1 : 0}]
    set keyed {}
    foreach inst $flops {
      set location [$inst getLocation]
      lappend keyed [list [lindex $location $across] [lindex $location [expr {1 - $across}]] $inst]
    }
    set keyed [lsort -real -index 0 $keyed]

    for {set chain 0} {$chain < $count} {incr chain} {
      set from [expr {$chain * $total / $count}]
      set to [expr {($chain + 1) * $total / $count - 1}]
      set band [lrange $keyed $from $to]

      # run out from the pin edge on one half of the band and back on the other
      set middle [lindex $band [expr {[llength $band] / 2}] 0]
      set outward {}
      set inward {}
      foreach item $band {
        if {[lindex $item 0] < $middle} {
          lappend outward $item
        } else {
          lappend inward $item
        }
      }
      set away [expr {$pin_edge in {right top} ? "-decreasing" : "-increasing"}]
      set back [expr {$pin_edge in {right top} ? "-increasing" : "-decreasing"}]
      set order {}
      foreach item [lsort -real $away -index 1 $outward] {
        lappend order [lindex $item 2]
      }
      foreach item [lsort -real $back -index 1 $inward] {
        lappend order [lindex $item 2]
      }

      # end the chain on no synchronizer first stage
      set last [expr {[llength $order] - 1}]
      if {[string match $sync_pattern [[lindex $order $last] getName]]} {
        for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
          if {![string match $sync_pattern [[lindex $order $index] getName]]} {
            break
          }
        }
        set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
      }

      # join scan_in, each flop's output to the next scan input, and scan_out
      set previous [scan_port_net "scan_in\[$port\]"]
      foreach inst $order {
        [$inst findITerm SI] connect $previous
        [$inst findITerm SE] connect $enable
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "scan_net_[$inst getId]"]
          $output connect $previous
        }
      }
      # Gate scan_out with test_mode beside the last flop. The chain's last flop has no
      # reset, so an ungated scan_out would stay unknown in functional mode after reset.
      set out_term [$block findBTerm "scan_out\[$port\]"]
      set tied [$out_term getNet]
      $out_term disconnect
      set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
      set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$port"]
      set gated [odb::dbNet_create $block "scan_out_gated_$port"]
      [$gate findITerm A] connect $previous
      [$gate findITerm B] connect $test_mode
      [$gate findITerm Y] connect $gated
      set location [[lindex $order end] getLocation]
      $gate setLocation [lindex $location 0] [lindex $location 1]
      $gate setPlacementStatus PLACED

      # drive the port from a buffer, as every switching port needs
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$port"]
      set driven [odb::dbNet_create $block "scan_out_driven_$port"]
      [$buffer findITerm A] connect $gated
      [$buffer findITerm Y] connect $driven
      $buffer setLocation [lindex $location 0] [lindex $location 1]
      $buffer setPlacementStatus PLACED
      $out_term connect $driven

      # drop the tie cell that held scan_out low in the netlist
      if {[llength [$tied getBTerms]] == 0} {
        set loads 0
        foreach iterm [$tied getITerms] {
          if {[$iterm isInputSignal]} {
            incr loads
          }
        }
        if {$loads == 0} {
          foreach iterm [$tied getITerms] {
            odb::dbInst_destroy [$iterm getInst]
          }
          odb::dbNet_destroy $tied
        }
      }
      puts "scan: chain $port on $clock, [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
      incr port
    }
  }
}

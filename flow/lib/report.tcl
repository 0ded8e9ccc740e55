# Stage reports

# report a stage's timing under one set of constraints
proc report_stage {name constraints} {
  global results_dir

  # time setup at the slow corner and hold at both
  set file $results_dir/${name}_$constraints.rpt
  report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $file
  report_checks -path_delay min -corner fast -group_path_count 5 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_design_area >> $file
  set figures [list setup_wns [worst_slack -max -corner slow]]
  lappend figures setup_tns [total_negative_slack -max -corner slow]
  lappend figures hold_wns_slow [worst_slack -min -corner slow]
  lappend figures hold_wns_fast [worst_slack -min -corner fast]
  lappend figures hold_tns_fast [total_negative_slack -min -corner fast]
  foreach {figure value} $figures {
    puts [format "timing: %s %s %-14s %9.1f ps" $name $constraints $figure $value]
  }
  puts "timing: $name report in $file"
}

# report clock insertion and skew at each corner, registers and macros apart
proc report_clock_tree {name} {
  global results_dir

  set file $results_dir/${name}_clock.rpt
  close [open $file w]
  foreach corner $::flow_corners {
    report_clock_latency -corner $corner >> $file
    report_clock_skew -corner $corner >> $file
    report_clock_skew -hold -corner $corner >> $file
  }

  # take each clock pin's arrival midway between its early and late edge
  set pins [all_registers -rise_clock clk -edge_triggered -clock_pins]
  foreach corner $::flow_corners {
    set registers {}
    set macros {}
    foreach pin $pins {
      with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
      if {![regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
        continue
      }
      set arrival [expr {($early + $late) / 2}]
      if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        lappend macros [get_full_name $pin] $arrival
      } else {
        lappend registers $arrival
      }
    }
    set low [tcl::mathfunc::min {*}$registers]
    set high [tcl::mathfunc::max {*}$registers]
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    puts [format "clock: %s %s registers %d, insertion %.1f to %.1f ps, mean %.1f, spread %.1f" \
      $name $corner [llength $registers] $low $high $mean [expr {$high - $low}]]
    foreach {pin arrival} $macros {
      puts [format "clock: %s %s %s at %.1f ps, %+.1f from the registers' mean" $name $corner $pin $arrival \
        [expr {$arrival - $mean}]]
    }
  }
  puts "clock: $name report in $file"
}

# report the buffer tree behind an input port: buffers, levels and the largest fanout
proc report_port_tree {port} {
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set buffers 0
  set levels 0
  set widest 0
  set sinks 0
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        incr loads
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
          incr buffers
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        } else {
          incr sinks
        }
      }
      set widest [expr {max($widest, $loads)}]
    }
    if {[llength $next] > 0} {
      incr levels
    }
    set nets $next
  }
  puts "tree: $port reaches $sinks pins through $buffers buffers in $levels levels, largest fanout $widest"
}

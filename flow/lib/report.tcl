# Stage reports

# report a stage's timing under one set of constraints
proc report_stage {name constraints} {
  global results_dir

  # time setup at the slow corner and hold at both, with ideal clocks before the tree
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

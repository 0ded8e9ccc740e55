# Setup repair under other constraints

# Repair setup with the test inputs held as in the functional mode, then read
# the flow's constraints again with them free, for hold repair of the shift
# paths. Held free, the test inputs leave port-to-port paths that no cell can
# mend, and the repair then takes its whole target for out of reach.
proc repair_setup_under {constraints margin} {
  if {$constraints ne "func"} {
    error "repair_setup_under: unknown constraints $constraints"
  }
  set ::env(SDC_TEST_INPUTS_FREE) 0
  read_sdc $::env(FLOW_SDC)
  puts [format "repair: setup under the functional constraints from %.1f ps" [worst_slack -max]]
  repair_timing -setup -setup_margin $margin
  puts [format "repair: setup under the functional constraints to %.1f ps" [worst_slack -max]]
  unset_case_analysis [get_ports {scan_en test_mode}]
  set ::env(SDC_TEST_INPUTS_FREE) 1
  read_sdc $::env(FLOW_SDC)
}

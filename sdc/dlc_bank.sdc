# Bank constraints

# read a setting from Tcl or the environment
proc sdc_setting {name default} {
  if {[info exists ::$name]} {
    return [set ::$name]
  }
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

# pick the mode, func or shift
set mode [sdc_setting SIGNOFF_MODE func]
if {$mode ni {func shift}} {
  error "dlc_bank.sdc: unknown mode $mode"
}

# pick the speed grade: 800 MHz, release 1.0.1, or 900 MHz, release 1.1
set grade [sdc_setting DLC_GRADE 800]
set grade_periods {800 1250 900 1111}
if {![dict exists $grade_periods $grade]} {
  error "dlc_bank.sdc: unknown speed grade $grade"
}

# ---- Clock

# create the core clock, with the grade's period in functional mode
if {$mode eq "shift"} {
  set clock_period 10000
} else {
  set clock_period [dict get $grade_periods $grade]
}
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# propagate the clock once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ---- Test mode

# The flow sets SDC_TEST_INPUTS_FREE to 1 and leaves scan_en and test_mode free,
# so that placement and repair see the shift paths as well as the functional ones.
set test_inputs_free [sdc_setting SDC_TEST_INPUTS_FREE 0]
if {!$test_inputs_free && $mode eq "shift"} {
  # hold scan_en high, since every shift cycle shifts
  set_case_analysis 1 [get_ports scan_en]
  # hold test_mode high for the whole test session
  set_case_analysis 1 [get_ports test_mode]
}
if {!$test_inputs_free && $mode eq "func"} {
  # hold scan_en low, since the chains never shift in functional mode
  set_case_analysis 0 [get_ports scan_en]
  # hold test_mode low outside the test session
  set_case_analysis 0 [get_ports test_mode]
}

# ---- Variation

# derate cells and nets for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the table SRAMs by 10%, because their only timing view is typical.
set table_ram [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 0.90 -cell_delay $table_ram
set_timing_derate -late 1.10 -cell_delay $table_ram

# ---- Outside drivers and loads

# Model the top's port registers as the drivers. A timing abstract is written
# with SDC_DRIVING_CELLS set to 0, so that its arcs do not count the driver twice.
set with_driving_cells [sdc_setting SDC_DRIVING_CELLS 1]
if {$with_driving_cells} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# ---- Port budgets

# count the budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# At 800 MHz, split the period evenly with the top's register beside the bank.
# Inputs may change from 25 ps before the mean edge, and outputs hold 60 ps
# after it, for the top register's hold and the skew between the two
# registers. The 900 MHz budgets are derived from the four placed contexts at
# 1.111 ns in the plan's section on the speed grade: the latest functional
# input and output and the latest scan input of any context, rounded up to
# 25 ps with at least 20 ps to spare. The functional hold budgets stay the
# 800 MHz ones, which every context exceeds by more than 35 ps. The scan
# inputs, which the top's chains reach late, keep a narrow window between
# setup and hold: their hold budget takes the earliest context less at least
# 15 ps, so that the bank's hold padding leaves room for setup. The scan
# inputs' budgets count in functional mode only.
set grade_budgets {
  800 {input 600 input_hold -25 output 600 output_hold -60 scan_input 600 scan_input_hold -25}
  900 {input 500 input_hold -25 output 550 output_hold -60 scan_input 825 scan_input_hold -10}
}
if {$mode eq "shift"} {
  set input_budget 4000
  set input_hold 0
  set output_budget 4000
  set output_hold 0
  set scan_input_budget 4000
  set scan_input_hold 0
} else {
  set budgets [dict get $grade_budgets $grade]
  set input_budget [dict get $budgets input]
  set input_hold [dict get $budgets input_hold]
  set output_budget [dict get $budgets output]
  set output_hold [dict get $budgets output_hold]
  set scan_input_budget [dict get $budgets scan_input]
  set scan_input_hold [dict get $budgets scan_input_hold]
}

# registered reset from the top
set reset_port [get_ports rst_n]
set_input_delay {*}$outside -max $input_budget $reset_port
set_input_delay {*}$outside -min $input_hold $reset_port

# record lanes and credits
set lane_inputs [get_ports {rec_valid rec_key rec_round}]
set_input_delay {*}$outside -max $input_budget $lane_inputs
set_input_delay {*}$outside -min $input_hold $lane_inputs
set lane_outputs [get_ports {rec_credit rec_landed0 rec_landed1}]
set_output_delay {*}$outside -max $output_budget $lane_outputs
set_output_delay {*}$outside -min $output_hold $lane_outputs

# round control and returned credits
set control_inputs [get_ports {ctl_drain_start ctl_drain_slot ctl_drain_credit ctl_spill_credit}]
set_input_delay {*}$outside -max $input_budget $control_inputs
set_input_delay {*}$outside -min $input_hold $control_inputs

# drain stream
set drain_outputs [get_ports {drain_valid drain_key drain_end drain_none}]
set_output_delay {*}$outside -max $output_budget $drain_outputs
set_output_delay {*}$outside -min $output_hold $drain_outputs

# spills
set spill_outputs [get_ports {spill_valid spill_region spill_slot}]
set_output_delay {*}$outside -max $output_budget $spill_outputs
set_output_delay {*}$outside -min $output_hold $spill_outputs

# status
set status_outputs [get_ports {stat_init_done stat_repeat}]
set_output_delay {*}$outside -max $output_budget $status_outputs
set_output_delay {*}$outside -min $output_hold $status_outputs

# scan chains and test controls
set test_inputs [get_ports {scan_en test_mode scan_in}]
set_input_delay {*}$outside -max $scan_input_budget $test_inputs
set_input_delay {*}$outside -min $scan_input_hold $test_inputs
set scan_outputs [get_ports scan_out]
set_output_delay {*}$outside -max $output_budget $scan_outputs
set_output_delay {*}$outside -min $output_hold $scan_outputs

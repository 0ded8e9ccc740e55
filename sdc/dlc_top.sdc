# Top-level constraints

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
  error "dlc_top.sdc: unknown mode $mode"
}

# pick the speed grade: 800 MHz, release 1.0.1, or 900 MHz, release 1.1
set grade [sdc_setting DLC_GRADE 800]
set grade_periods {800 1250 900 1111}
if {![dict exists $grade_periods $grade]} {
  error "dlc_top.sdc: unknown speed grade $grade"
}
set grade_period [dict get $grade_periods $grade]

# ---- Clocks

# create the core clock, with the grade's period in functional mode
if {$mode eq "shift"} {
  set core_period 10000
} else {
  set core_period $grade_period
}
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# create the register-port clock, 10 ns in both modes
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 40 [get_clocks reg_clk]
set_clock_uncertainty -hold 10 [get_clocks reg_clk]

# propagate the clocks once the tree is built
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

# Derate the bitmap and staging SRAMs by 10%, because their only timing view is typical.
set spine_ram [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay $spine_ram
set_timing_derate -late 1.10 -cell_delay $spine_ram

# Derate the banks' table SRAMs alike where flat timing reads them. The bank's
# own timing view already holds its derates, so the top alone has none of them.
set table_ram [get_lib_cells -quiet */fakeregfile_128x64]
if {[llength $table_ram]} {
  set_timing_derate -early 0.90 -cell_delay $table_ram
  set_timing_derate -late 1.10 -cell_delay $table_ram
}

# ---- Outside drivers and loads

# Model the card's drivers. A timing abstract is written with SDC_DRIVING_CELLS
# set to 0, so that its arcs do not count the driver twice.
set with_driving_cells [sdc_setting SDC_DRIVING_CELLS 1]
if {$with_driving_cells} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ---- Port budgets

# count the budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set register_outside [at_mean_arrival reg_clk]

# set every budget of the mode
if {$mode eq "shift"} {
  set ingest_budget 4000
  set list_budget 4000
  set register_budget 4000
  set scan_budget 4000
  set scan_out_budget 4000
} else {
  set ingest_budget 550
  set list_budget 600
  set register_budget 4000
  set scan_budget 600
  set scan_out_budget 300
}

# ingest ports, north edge
set ingest_inputs [get_ports {ing_valid ing_record}]
set_input_delay {*}$core_outside -max $ingest_budget $ingest_inputs
set_input_delay {*}$core_outside -min 0 $ingest_inputs
set ingest_outputs [get_ports ing_ready]
set_output_delay {*}$core_outside -max $ingest_budget $ingest_outputs
set_output_delay {*}$core_outside -min 0 $ingest_outputs

# list port, east edge
set list_inputs [get_ports list_ready]
set_input_delay {*}$core_outside -max $list_budget $list_inputs
set_input_delay {*}$core_outside -min 0 $list_inputs
set list_outputs [get_ports {list_valid list_data}]
set_output_delay {*}$core_outside -max $list_budget $list_outputs
set_output_delay {*}$core_outside -min 0 $list_outputs

# register port, south edge
set register_inputs [get_ports {reg_req reg_write reg_addr reg_wdata}]
set_input_delay {*}$register_outside -max $register_budget $register_inputs
set_input_delay {*}$register_outside -min 0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata}]
set_output_delay {*}$register_outside -max $register_budget $register_outputs
set_output_delay {*}$register_outside -min 0 $register_outputs

# collect the scan chains of each clock, chain 39 on the register clock
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 39} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}

# Scan outputs are not sampled in functional mode. Their functional budget only
# has to cover the wire from a bank's last chain register to the south edge.
set_input_delay {*}$core_outside -max $scan_budget [get_ports $core_scan_inputs]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_outside -max $scan_out_budget [get_ports $core_scan_outputs]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$register_outside -max $register_budget [get_ports {scan_in[39]}]
set_input_delay {*}$register_outside -min 0 [get_ports {scan_in[39]}]
set_output_delay {*}$register_outside -max $register_budget [get_ports {scan_out[39]}]
set_output_delay {*}$register_outside -min 0 [get_ports {scan_out[39]}]

# test controls
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -max $scan_budget $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs

# ---- Resets and crossings

# rst_n is asynchronous and reaches only the first stages of its two
# synchronizers, so its wire gets a bound of one core period and no clock check.
set_max_delay $grade_period -ignore_clock_latency -from [get_ports rst_n]
# drop hold on rst_n, whose synchronizers absorb any arrival
set_false_path -hold -from [get_ports rst_n]

# reg_rst_n is asynchronous and reaches only the first stages of its two
# synchronizers, so its wire gets a bound of one core period and no clock check.
set_max_delay $grade_period -ignore_clock_latency -from [get_ports reg_rst_n]
# drop hold on reg_rst_n, whose synchronizers absorb any arrival
set_false_path -hold -from [get_ports reg_rst_n]

# Every path from reg_clk to clk is a level into a synchronizer or data held
# stable behind one, so it gets a bound of one core period and no clock check.
set_max_delay $grade_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# Every path from clk to reg_clk is a level into a synchronizer or data held
# stable behind one, so it gets a bound of one core period and no clock check.
set_max_delay $grade_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# drop hold from reg_clk to clk, where the synchronizers absorb any arrival
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# drop hold from clk to reg_clk, where the synchronizers absorb any arrival
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

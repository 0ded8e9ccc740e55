# Final stage

source flow/lib/save.tcl
source flow/lib/report.tcl
source flow/$::env(FLOW_LEVEL)/setup.tcl
source flow/$::env(FLOW_LEVEL)/route.tcl
set ::clock_tree_built 1
source flow/lib/read_design.tcl

# Write the database, DEF and netlist before extraction, which drops the
# router's patches. The netlist leaves out the fillers, which have no function.
write_db $results_dir/final.odb
write_def $results_dir/final.def
write_verilog -remove_cells $filler_cells $results_dir/final.v

# extract the wires once and time both corners on them
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/final.spef
foreach corner $flow_corners {
  read_spef -corner $corner $results_dir/final.spef
}

# report with the flow's constraints, scan_en and test_mode free
report_stage final flow
report_clock_tree final

# report again in the functional mode, scan_en and test_mode held low
set ::env(SDC_TEST_INPUTS_FREE) 0
read_sdc $::env(FLOW_SDC)
report_stage final func

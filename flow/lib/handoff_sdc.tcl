# Hand-off constraints

source flow/$::env(FLOW_LEVEL)/setup.tcl
set ::clock_tree_built 1
set ::env(SDC_TEST_INPUTS_FREE) 0
set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
source flow/lib/read_design.tcl

# read the routed wires, so that clock arrivals and budgets resolve as at sign-off
read_spef $::env(FLOW_SPEF)
read_sdc $::env(FLOW_SDC)

# Write the constraints with every number resolved. The integrator reads them
# alone, without the project's settings or any file that they source.
write_sdc -no_timestamp $::env(HANDOFF_SDC)
puts "handoff: wrote $::env(HANDOFF_SDC) for mode $::env(HANDOFF_MODE)"

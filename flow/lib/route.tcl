# Detailed routing stage

source flow/lib/save.tcl
source flow/lib/report.tcl
source flow/$::env(FLOW_LEVEL)/setup.tcl
source flow/$::env(FLOW_LEVEL)/clock.tcl
source flow/$::env(FLOW_LEVEL)/route.tcl
set ::clock_tree_built 1
source flow/lib/read_design.tcl
source flow/lib/eco_hooks.tcl

# keep the nets that a metal-only change reads on its layers
route_eco_hooks

# route in detail on the level's own layers, with more threads than the other steps
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set step_threads [ord::thread_count]
set_thread_count $::env(FLOW_ROUTE_THREADS)
detailed_route -output_drc $results_dir/5_route_drc.rpt -verbose 1 \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
set_thread_count $step_threads

# fill the rows
filler_placement $filler_cells
global_connect
check_placement -verbose

# count what the router left
set channel [open $results_dir/5_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
set antennas [check_antennas -report_file $results_dir/5_route_antennas.rpt]
puts "route: $violations router violations, $antennas antenna violations"
save_stage 5_route

# Global routing stage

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

# route on the level's own layers, the clock on the upper ones
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment

# route globally, and stop on overflow
global_route -congestion_iterations $route_congestion_iterations \
  -congestion_report_file $results_dir/5_1_grt_congestion.rpt -verbose

# time on the global routes
estimate_parasitics -global_routing
report_stage 5_1_grt_routed flow

# repair slew, load, setup and hold, and route the changed nets again
global_route -start_incremental
repair_design
if {[info exists setup_repair_constraints]} {
  repair_setup_under $setup_repair_constraints $setup_margin
} else {
  repair_timing -setup -setup_margin $setup_margin
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $results_dir/5_1_grt_congestion_repair.rpt
global_connect

# check the antenna rules on the global routes
set antennas [check_antennas -report_file $results_dir/5_1_grt_antennas.rpt]
puts "antennas: $antennas violations on the global routes"

# report and save
estimate_parasitics -global_routing
report_stage 5_1_grt flow
report_clock_tree 5_1_grt
save_stage 5_1_grt

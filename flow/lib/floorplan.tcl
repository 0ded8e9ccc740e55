# Floorplan stage

source flow/lib/save.tcl
source flow/lib/scan.tcl
source flow/lib/floorplan_util.tcl
source flow/$::env(FLOW_LEVEL)/setup.tcl
source flow/lib/read_design.tcl

# lay out the block
source flow/$::env(FLOW_LEVEL)/floorplan.tcl

# swap the flops for their scan twins, now that the outline is fixed
swap_scan_flops

# report the floorplan's utilization
report_design_area
save_stage 2_floorplan

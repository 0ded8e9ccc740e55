# Block views

source flow/$::env(FLOW_LEVEL)/setup.tcl
source flow/lib/read_design.tcl
set corner $::env(FLOW_CORNERS)

# write the timing view of this corner, from placement wires and ideal clocks
estimate_parasitics -placement
write_timing_model -corner $corner -library_name ${design_name}_$corner $results_dir/${design_name}_$corner.lib

# write the layout view once, every layer up to the top routing layer closed
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results_dir/$design_name.lef
}

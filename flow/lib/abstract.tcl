# Block views

source flow/$::env(FLOW_LEVEL)/setup.tcl
set ::clock_tree_built 1
source flow/lib/read_design.tcl
set corner $::env(FLOW_CORNERS)

# write the timing view of this corner from the routed block's extracted wires
read_spef $::env(FLOW_SPEF)
write_timing_model -corner $corner -library_name ${design_name}_$corner $results_dir/${design_name}_$corner.lib

# write the layout view once, every layer up to the top routing layer closed
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results_dir/$design_name.lef
}

# Extraction of a routed database, in a session of its own, since extraction
# drops the router's patches from the database that it reads

source flow/$::env(FLOW_LEVEL)/setup.tcl
set ::clock_tree_built 1
source flow/lib/read_design.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(FLOW_SPEF)

# Top fix stage settings of the 900 MHz speed grade: the 800 MHz grade's
source flow/dlc_top/fix.tcl

# At 1.111 ns the list port's ready input meets setup narrowly through hold
# buffers that its shortest paths need and its setup-critical loads do not
# (run R17): move those loads ahead of the buffers, and leave out the buffers
# ahead of the port buffer, which the repair will not take out.
set fix_skip_refused 1
set fix_split_loads 1

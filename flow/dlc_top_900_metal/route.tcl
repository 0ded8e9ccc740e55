# Top routing settings of the metal-only ECO: the grade's
source flow/dlc_top_900/route.tcl

# Top routing settings of the 900 MHz speed grade: the 800 MHz grade's
source flow/dlc_top/route.tcl

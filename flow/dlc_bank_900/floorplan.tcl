# Bank floorplan of the 900 MHz speed grade: the 800 MHz grade's, unchanged
source flow/dlc_bank/floorplan.tcl

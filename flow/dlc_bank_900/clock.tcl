# Bank clock tree settings of the 900 MHz speed grade: the 800 MHz grade's
source flow/dlc_bank/clock.tcl

# Repair setup under the functional constraints, since the flow's free test
# inputs leave test paths between ports that miss the 1.111 ns clock by about
# 4 ns and keep the repair from working on the functional paths.
source flow/lib/repair_under.tcl
set setup_repair_constraints func

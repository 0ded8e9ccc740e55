# Top settings of the 900 MHz speed grade

# The grade is a drop-in: the 800 MHz top's settings, die, pins, grid and bank
# and SRAM places stand, and only what follows differs.
source flow/dlc_top/setup.tcl

# time every stage at the grade's period
set ::env(DLC_GRADE) 900

# every pin where the 800 MHz top's floorplan puts it
set pin_source_def build/dlc_top/2_floorplan.def

# Let setup repair close the ends within reach where others still miss, with
# the higher effort in every stage.
set design_settings {
  set_opt_config -close_reachable 1
  set_effort high
}

# Spare islands for metal-only changes: about 1% of the cells, with an island
# within 25 um of every cell, and more at the register block, the round
# tagger and the list port, which hold most of what software sees.
set spare_island_share 0.01
set spare_island_reach 25.0
set spare_island_clock clk
set spare_island_focus {u_regs 4 u_round_tag 2 u_list_out 2}
set spare_island_legalize_first 1

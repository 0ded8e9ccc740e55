# Bank settings of the 900 MHz speed grade

# The grade is a drop-in: the 800 MHz bank's settings, outline, pins, grid and
# SRAM places stand, and only what follows differs.
source flow/dlc_bank/setup.tcl

# time every stage at the grade's period
set ::env(DLC_GRADE) 900

# The 800 MHz bank's core, 103.194 x 96.12 um inside its 1.08 um margin,
# whatever the grade's netlist measures: the outline is the abstract's.
set fixed_core_size {103.194 96.12}

# every pin where the 800 MHz bank's floorplan puts it
set pin_source_def build/dlc_bank/2_floorplan.def

# Let setup repair close the ends within reach where others still miss, with
# the higher effort in every stage.
set design_settings {
  set_opt_config -close_reachable 1
  set_effort high
}

# Spare islands for metal-only changes: about 1% of the cells, with an island
# within 25 um of every cell (flow/lib/spare_islands.tcl).
set spare_island_share 0.01
set spare_island_reach 25.0
set spare_island_clock clk
set spare_island_focus {}

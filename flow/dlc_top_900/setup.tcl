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

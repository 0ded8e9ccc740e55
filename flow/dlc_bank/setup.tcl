# Bank settings

# design
set design_name dlc_bank
set macro_masters {fakeregfile_128x64}
set block_masters {}

# cells that repair may not use: weak drives, flops without a scan twin, latches
set dont_use_cells {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}

# routing layers
set min_routing_layer M2
set max_routing_layer M6

# floorplan outline
set target_utilization 0.52

# Size the core between the placed and the routed design. The placed bank's
# cells came to 8% over the scan netlist's cell area and the routed bank's to
# 12% (run R11), so 6% leaves both within two points of the target and keeps
# the outline inside its frozen 10,400 um2 with the hash regions' spares.
set placement_growth 0.06
set core_aspect 0.93
set core_margin 1.08
set tap_distance 25
set macro_row_halo 1.08

# table SRAMs, two columns of two at the far (west) edge, pins turned east to the logic
set table_sram_pattern *fakeregfile*
set table_sram_edge_gap 1.08
set table_sram_channel 10.8
set table_sram_row_gap 2.16

# Put both SRAM columns on one grid of the M3 and M4 tracks and the sites. A
# column off it left the router hundreds of spacing faults at its M4 pins.
set table_sram_grid 0.432

# Put every pin on the spine-facing (east) edge, in its upper part, so that in the
# south banks no pin faces the staging SRAMs at the top; groups from the top down.
set pin_layers {M4 M6}
set pin_band {0.58 0.98}
set pin_groups {
  {rec_valid* rec_key* rec_round*}
  {rec_credit* rec_landed*}
  {ctl_* clk rst_n}
  {stat_* spill_*}
  {drain_*}
  {scan_* test_mode}
}

# input registers in a strip along the pin edge, beside their pins
set input_register_ports {rec_valid* rec_key* rec_round* ctl_* rst_n}
set input_strip_width 6.48
set input_strip_utilization 0.50

# hash and inverse-hash placement regions, found by their cells' module names
set region_cells {set_hash *.u_set_hash.* unhash *.u_unhash.*}
set region_pins {set_hash rec_key* unhash {drain_key* spill_region*}}

# Size each region for the later hash, whose rotations cancel no term, so that
# an output bit takes up to 13 inputs where today's take 11. The cones may then
# need 25% more XOR area, and the spares stand in the region besides.
set region_growth 0.25
set region_utilization 0.45
set region_aspect 1.5
set region_pin_inset 8.64

# power grid
set grid_rail_width 0.018
set grid_m5_width 0.12
set grid_m5_pitch 5.4
set grid_m6_width 0.288
set grid_m6_pitch 5.4

# scan, chains by clock
set scan_chains {clk 8}
set scan_first_port 0
set scan_pin_edge right
set sync_first_stage_pattern *stage1*

# placement
set place_density 0.62

# Weight the spares to XOR2, XNOR2 and buffers: 12 XOR cells and three buffers
# a mix instance, four instances in set_hash and six in unhash. More would
# take the outline past its goal, so the sites that the old cones free take
# the rest of the later hash.
set spare_regions {set_hash unhash}
set spare_cells {
  set_hash {XOR2x2 24 XNOR2x2 24 BUFx2 12 INVx2 4 NAND2x1 2 NOR2x1 2}
  unhash {XOR2x2 36 XNOR2x2 36 BUFx2 18 INVx2 4 NAND2x1 2 NOR2x1 2}
}


# Top settings

# design
set design_name dlc_top
set macro_masters {fakeram_256x64}
set block_masters {dlc_bank}

# cells that repair may not use: weak drives, flops without a scan twin, latches
set dont_use_cells {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}

# The ID register's revision bits are tie cells that an ECO swaps in place, so
# repair must never remove, merge or rebuild them.
set fixed_tie_cells {u_regs.u_revision_bit_*.g_cell.u_tie}

# routing layers
set min_routing_layer M2
set max_routing_layer M7

# outline from the bank's: two bank columns round the spine
set spine_width 80.0
set bank_channel 10.8
set die_margin 6.0
set core_margin 1.08
set tap_distance 25
set macro_row_halo 1.08

# banks, by column and row from the southwest, east banks mirrored to face the spine
set bank_sites {
  u_bank_sw {0 0 R0}
  u_bank_nw {0 1 R0}
  u_bank_se {1 0 MY}
  u_bank_ne {1 1 MY}
}

# bitmap SRAMs in the middle of the spine, two columns of two with pins toward the centre line
set bitmap_pattern *u_bitmap.*
set bitmap_centre_channel 12.0
set bitmap_row_gap 2.16

# staging SRAMs side by side south of the bitmap block, in the east half
set staging_pattern *u_staging.*
set staging_inset 0.54
set staging_channel 5.4
set staging_gap 4.32

# list port registers in the east channel, beside the east pins
set list_region_width 10.8
set list_region_utilization 0.40

# register port and its synchronizers at the south end, above their pins
set register_port_cells {u_reg_port.* *_sync.* *_to_core.* *_to_reg.* reset_pin_buffer_*}
set register_port_utilization 0.40
set register_port_aspect 0.5

# pins: ingest north, list east, register port and test south, clock at the southwest corner
set vertical_pin_layers {M5 M7}
set horizontal_pin_layers {M4 M6}
set north_pin_groups {
  {ing_valid[0] ing_ready[0] ing_record[63:0]}
  {ing_valid[1] ing_ready[1] ing_record[127:64]}
  {ing_valid[2] ing_ready[2] ing_record[191:128]}
  {ing_valid[3] ing_ready[3] ing_record[255:192]}
}
set east_pin_groups {
  {list_*}
}
set south_pin_groups {
  {reg_*}
  {rst_n scan_en test_mode}
  {scan_in* scan_out*}
}
set clock_pin_offset 3.0

# Each reset pin feeds the synchronizers of both clocks, so it gets a buffer of
# its own behind the pin.
set reset_pins {rst_n reg_rst_n}
set reset_pin_buffer BUFx2_ASAP7_75t_R

# power grid
set grid_rail_width 0.018
set grid_m5_width 0.12
set grid_m5_pitch 5.4
set grid_m6_width 0.288
set grid_m6_pitch 5.4
set grid_m7_width 0.544
set grid_m7_pitch 10.8

# The top has only 2% of the drop, and its mesh carries every bank's current
# from bumps 80 um apart on each net. Both layers are close to the width and
# spacing limits of wide metal, and M9 keeps a strap under every bump column.
set grid_m8_width 1.8
set grid_m8_spacing 1.2
set grid_m8_pitch 6.0
set grid_m9_width 1.8
set grid_m9_spacing 1.2
set grid_m9_pitch 8.0

# M7 over the banks, clear of the band where the top's wires reach the bank pins
set grid_bank_m7_spacing 0.544
set grid_bank_m7_pitch 5.4
set grid_bank_pin_band 8.0

# scan, chains by clock, after the banks' 32
set scan_chains {clk 7 reg_clk 1}
set scan_first_port 32
set scan_pin_edge bottom
set sync_first_stage_pattern *stage1*

# placement
set place_density 0.60
set spare_regions {}
set spare_cells {}

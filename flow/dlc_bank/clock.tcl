# Bank clock tree settings

# Build the tree on a strong buffer family and price its wires on M5, since the
# platform's default clock wire value is far above M5's.
set clock_buffers {BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4f_ASAP7_75t_R}
set clock_root_buffer BUFx16f_ASAP7_75t_R
set clock_wire_layer M5
set clock_routing_layers M4-M6

# aim at 200 ps of insertion inside the bank, with the skew bounded
set clock_insertion_target 200
set clock_max_skew 20

# Hang the table SRAMs' clock pins on the register tree after it is built, so
# that the tree builder does not give them a macro tree of their own.
set clock_sram_pins {rclk wclk}

# repair hold at both corners, with room for the SRAM inputs' hold at the far edge
set hold_margin 10
set sram_hold_margin 50
set hold_buffer BUFx2_ASAP7_75t_R

# Bank clock tree settings

# Build the tree on a strong buffer family and price its wires on M5, since the
# platform's default clock wire value is far above M5's.
set clock_buffers {BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4f_ASAP7_75t_R}
set clock_root_buffer BUFx16f_ASAP7_75t_R
set clock_wire_layer M5
set clock_routing_layers M4-M6

# Clock each table SRAM through a buffer of its own just in front of its clock
# pins, so that the tree balances the SRAMs with the registers at about 200 ps.
set clock_sram_pins {rclk wclk}
set sram_clock_buffer BUFx4f_ASAP7_75t_R
set sram_clock_buffer_offset 1.5

# buffer for input ports that meet logic
set port_buffer BUFx2_ASAP7_75t_R

# repair setup and hold at both corners after the tree
set setup_margin 10
set hold_margin 20
set hold_buffer_percent 30

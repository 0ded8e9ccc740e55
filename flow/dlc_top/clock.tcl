# Top clock tree settings

# Build the tree on a strong buffer family and price its wires on M5, since the
# platform's default clock wire value is far above M5's.
set clock_buffers {BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4f_ASAP7_75t_R}
set clock_root_buffer BUFx16f_ASAP7_75t_R
set clock_wire_layer M5
set clock_routing_layers M4-M7

# Hold the tree's skew to the plan's 50 ps, so that the top's sinks stay within
# that of the banks' internal arrival and the skew over both levels stays low.
set clock_max_skew 50

# Clock each spine SRAM through a buffer of its own just in front of its clock
# pin, so that the tree balances it with the registers. The bank clock pins stay
# sinks of the tree, which reads their insertion delay from the bank's timing view.
set clock_sram_pins {clk}
set sram_clock_buffer BUFx4f_ASAP7_75t_R
set sram_clock_buffer_offset 1.5

# Buffer the input ports that meet logic, and the output ports whose nets also
# feed other cells, such as a scan output taken from a register that the logic reads.
set port_buffer BUFx2_ASAP7_75t_R
set buffer_shared_outputs 1

# repair setup and hold at both corners after the tree
set setup_margin 10
set hold_margin 20
set hold_buffer_percent 30

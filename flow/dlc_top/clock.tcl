# Top clock tree settings

# enter at the southwest corner, run east in the south margin and up the spine
set clock_buffers {BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4f_ASAP7_75t_R}
set clock_root_buffer BUFx16f_ASAP7_75t_R
set clock_wire_layer M5
set clock_routing_layers M4-M7

# Balance every top sink to the banks' internal arrival: about 300 ps to the
# bank clock pins plus 200 ps inside, so the spine's sinks aim at 500 ps.
set clock_bank_pin_target 300
set clock_sink_target 500
set clock_sink_window 50
set clock_max_skew 50

# hang the spine SRAMs' clock pins on the register tree after it is built
set clock_sram_pins {clk}

# repair hold at both corners, with room for the SRAM inputs
set hold_margin 10
set sram_hold_margin 50
set hold_buffer BUFx2_ASAP7_75t_R

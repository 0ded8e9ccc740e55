# Top routing settings of the 900 MHz speed grade: the 800 MHz grade's
source flow/dlc_top/route.tcl

# Keep the nets that the metal-only change reads on M2 to M4, the layers it
# may change, so that its branches join their wires without moving them: the
# kept nets of the round tagger and the register block, the register outputs
# of access_wdata, and the core reset with every net of its buffer tree.
set eco_hook_layers M2-M4
set eco_hook_nets {lane_page* u_round_tag.lane_enabled* u_regs.flags_select u_regs.flags_write u_regs.read_value* u_regs.u_revision_bit_*.value}
set eco_hook_pins {u_core_reset_sync.stage2*/QN u_regs.access_wdata*/QN}

# Revision 0x03 gate patch on the routed 900 MHz top

# Every flop of the kit stores its value and drives its complement on QN, so
# the register outputs below are complements. Nets of the base netlist are
# found by name or by a pin that drives them; a net with "tree" also stands for
# every net that its buffers drive, and the stage takes the one nearest to the
# spare.
set patch_nets {
  page_0        {net lane_page[0]}
  page_1        {net lane_page[1]}
  page_2        {net lane_page[2]}
  page_3        {net lane_page[3]}
  enabled_0     {net u_round_tag.lane_enabled[0]}
  enabled_1     {net u_round_tag.lane_enabled[1]}
  enabled_2     {net u_round_tag.lane_enabled[2]}
  enabled_3     {net u_round_tag.lane_enabled[3]}
  rst           {pin u_core_reset_sync.stage2$_DFF_P_/QN tree}
  flags_write   {net u_regs.flags_write}
  flags_select  {net u_regs.flags_select}
  wdata_6_n     {pin u_regs.access_wdata[6]$_DFFE_PP_/QN}
  read_6        {net u_regs.read_value[6]}
  revision_0    {net u_regs.u_revision_bit_0.value}
  revision_1    {net u_regs.u_revision_bit_1.value}
}

# Each gate takes a spare of its kind. Its pins name patch nets, new nets
# (metal_*), or high and low, the ties of the spare's own island; pins left
# out keep their ties. A flop keeps its clock, scan enable and chain, and its
# QN net gains the readers that name it.
set patch_gates {
  {enabled_n_0   inv   {A enabled_0 Y metal_enabled_n_0}}
  {enabled_n_1   inv   {A enabled_1 Y metal_enabled_n_1}}
  {enabled_n_2   inv   {A enabled_2 Y metal_enabled_n_2}}
  {enabled_n_3   inv   {A enabled_3 Y metal_enabled_n_3}}
  {none_01       aoi22 {A1 page_0 A2 metal_enabled_n_0 B1 page_1 B2 metal_enabled_n_1 Y metal_none_01}}
  {none_23       aoi22 {A1 page_2 A2 metal_enabled_n_2 B1 page_3 B2 metal_enabled_n_3 Y metal_none_23}}
  {disabled_next aoi22 {A1 metal_none_01 A2 metal_none_23 B1 rst B2 high Y metal_disabled_next}}
  {disabled      flop  {D metal_disabled_next QN metal_disabled_n}}
  {wdata_6       inv   {A wdata_6_n Y metal_wdata_6}}
  {flag_clear    ao22  {A1 flags_write A2 metal_wdata_6 B1 metal_flag_n B2 high Y metal_flag_drop}}
  {flag_next     aoi22 {A1 metal_disabled_n A2 metal_flag_drop B1 rst B2 high Y metal_flag_next}}
  {flag          flop  {D metal_flag_next QN metal_flag_n}}
  {flag_value    inv   {A metal_flag_n Y metal_flag}}
  {read_6_value  ao22  {A1 flags_select A2 metal_flag B1 read_6 B2 high Y metal_read_6}}
}

# Move every reader of a base net, but the patch's own gates, to another net.
set patch_moves {
  {read_6 metal_read_6}
  {revision_0 revision_1}
}

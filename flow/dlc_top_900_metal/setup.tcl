# Top settings of the 900 MHz grade's metal-only ECO

# The ECO starts from the grade's routed top and keeps all of its settings.
source flow/dlc_top_900/setup.tcl

# Route the patch on M2 to M4 alone, so that every base layer, M1 and the
# layers from M5 up stay as they are.
set metal_routing_layers M2-M4
set metal_closed_layers M5-M7

# A spare may stand this far from a base net it reads.
set metal_reach_um 40

# Bank hash ECO settings

# The new hash lands in the fences of the signed-off bank, with the outline,
# pins and abstract unchanged, so every cell outside them stays locked.
set eco_regions {set_hash unhash}
set eco_lock_outside_regions 1

# take new gates from the spares first, then from free sites in the fences
set eco_use_spares 1
set eco_spare_pattern spare_*

# reroute only the nets whose pins change, and repair hold on them
set eco_hold_margin 10

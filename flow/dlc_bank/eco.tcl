# Bank hash ECO settings

# The new hash lands in the regions of the signed-off bank. Every cell
# outside them stays where it is, so the outline, pins and abstract hold.
set eco_regions {set_hash unhash}

# take new gates from the spares first, then from free sites in the regions
set eco_use_spares 1
set eco_spare_pattern spare_*

# Repair hold on the new paths with less margin than the flow's 20 ps, so that
# frozen paths, which sign off at about 15 ps, are left alone.
set eco_hold_margin 10

# Repair setup on the new cones towards the frozen bank's margin, since fresh
# placement of the cones cost most of it.
set eco_setup_margin 100

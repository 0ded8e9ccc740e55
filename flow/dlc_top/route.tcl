# Top routing settings

# keep a fifth of each layer's capacity in global routing for the detailed router
set route_adjustment 0.20
set route_congestion_iterations 50

# Fill the rows after routing with plain fillers. Decap cells placed after
# routing can break the spacing to wires.
# Each threshold flavour's rows take its own fillers.
set filler_cells {}
foreach flavour {R L SL} {
  lappend filler_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}

# Top ECO settings

# The ECO'd bank keeps its outline, pins and abstract, so nothing at the top
# is placed anew. Only the revision field of ID changes, in its tie cells.
set revision_tie_pattern *u_revision_bit_*
set revision_bits 8
set eco_revision 0x02

R4: combining-buffer depth
==========================

The combining buffer's depth sizes the bank, and the specification asks for
the depth between 16 and 48 that brings the bank nearest 24,000 cells. The
bank was synthesized at the slow corner with registers kept, at 1.25 ns, on
the RTL after R3, at two depths (depths are multiples of four):

=======  ========  =======  ==============
Depth    Cells     Flops    From 24,000
=======  ========  =======  ==============
32       25,681    4,301    +1,681
28       23,993    4,129    -7
=======  ========  =======  ==============

The depth is 28, so each bank holds 44 credits (16 in the input FIFO and 28 in
the buffer). The bench, the workload run included, passes at 28 with 4,000
records per kcycle. The top synthesizes to 35,189 cells against the plan's
16,000, an open item in ``signoff/pending``: the bitmap (16,224 cells) and the
merge (7,658) carry most of it.

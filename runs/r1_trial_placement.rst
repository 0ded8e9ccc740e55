R1: trial placement of both levels
==================================

Both levels were taken from their first synthesis through floorplan, scan
swap, global placement, chain stitching and detailed placement at 1.25 ns
(``make layout``), before the combining buffer was sized. The bank netlist had
25,574 cells and 4,301 flops, the top 33,822 cells and 7,244 flops with the
banks as black boxes read from a LEF and timing views of the placed bank.

Results
-------

=========  ===================  =================  ================  ===================
Level      Die (um)             Utilization        Setup WNS / TNS   Hold WNS (FF, ideal)
=========  ===================  =================  ================  ===================
dlc_bank   104.92 x 97.74       52% planned,       +62.8 / 0         -36.2
                                53.9% placed
dlc_top    301.86 x 218.43      78.5% with banks   +130.7 / 0        -10.2
=========  ===================  =================  ================  ===================

The bank's worst path ran from an input-stage key register through the
combining buffer's compare to an entry valid bit (1,124 ps of arrival). The
top's worst path was a 32-bit counter in ``u_regs`` whose carry ran through a
chain of OR gates (about 1.1 ns). Both were within the period, so no RTL change
was made for them.

Diagnosis and what followed
---------------------------

The die is larger than the plan's 285 x 200 um because the bank's cell area
after scan is 3,918 um2, not the estimated 3,100 um2, and the bank outline is
sized from it for 52%. With scan_en left free, the flow timed scan_en into the
banks at 1.25 ns and read -485.6 ps at the top; functional mode holds scan_en
low, and shift mode times it at 10 ns, so this did not block anything. The hold
misses were scan_in straight into the first scan input and were left to the
clock tree stage. ``make check-constraints`` found ``rst_n`` and ``reg_rst_n``
without input delay at the top, which the constraints then bounded, and the
early sign-off of the top failed until the scan ports had functional budgets.

Not checked in this run: routing, clock tree and sign-off timing.

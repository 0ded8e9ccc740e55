R7: static drop at the top
==========================

The top's full sign-off in R6 measured a static drop of 3.30% on VDD (23.1 mV
of 0.7 V) and 3.20% on VSS, against the top's 2.0% share. This run found where
the drop accrues, changed the top's grid there and took the top from its
floorplan to GDS again with the bank of R6 unchanged.

Where the drop accrued
----------------------

``scripts/ir_layers.py`` read the R6 drop run and the R6 DEF. The sign-off
analysis draws a bank's whole current (37.2 mW, about 53 mA) at the middle of
each of its 18 supply pins, so every bank has a column of feed points on its
centre line, and the worst point is on that line. The worst node of each layer
over each bank, on VDD::

  worst, mV         u_bank_sw  u_bank_nw  u_bank_se  u_bank_ne
  M9                    14.65      13.52      14.39      12.11
  M8                    16.31      15.48      15.77      14.11
  M7                    17.04      16.73      17.17      15.38
  pins (M6)             18.21      17.91      22.09      20.52
  run                   19.11      18.60      23.12      20.90
  run, %                 2.73       2.66       3.30       2.99
  ir_layers: the worst pin of each bank lies within 1.02 mV of the run's own figure

Over ``u_bank_se`` the M9 mesh was already at 14.4 mV, so about 62% of the
drop lay in spreading each bump's current over M9. The bumps alternate between
the nets, so one net's bumps stood 80 um apart along a column, fed by 1.6 um M9
straps at 20 um pitch. M8 and M7 added about 1.4 mV each. The pins added 4.9
mV on the east banks against 1.2 mV on the west banks, because the nearest M7
VDD strap stood 2.1 um from the east banks' centre line and 0.5 um from the
west banks'. The four banks differ mainly in that pin step. VSS showed the
same pattern, with 13.0 mV on M9 over ``u_bank_se`` and 22.4 mV at its pins in
the run. Outside
the banks the worst VDD point was 15.2 mV, in the south margin under
``u_bank_se``. The bank's own grid is not the cause, since the top's analysis
sees a bank only through its pins.

Fix
---

The grid change is in ``flow/dlc_top/floorplan.tcl`` and the grid lines of
``flow/dlc_top/setup.tcl``:

===========================  ==========================  ==================================================
Layer                        R6                          R7
===========================  ==========================  ==================================================
M9                           1.6 um straps, 20 um pitch  1.8 um straps, 8 um pitch, a strap under every
                                                         bump column
M8                           1.6 um straps, 10 um pitch  1.8 um straps, 6 um pitch
M7 over the banks            core straps, 10.8 um pitch  a grid per bank column, 5.4 um pitch, a pair
                                                         astride the bank's middle, none within 8 um of
                                                         the pin edge
===========================  ==========================  ==================================================

Both mesh layers keep 1.2 um between straps, above the 1.0 um that wide metal
needs on M8 and M9. The bump array is still 40 bumps at 40 um pitch. It moved
0.2 um west with the M9 straps, and ``signoff/dlc_top_power.toml`` was
written again by ``scripts/power_sources.py``.

Results
-------

The top was rebuilt with ``make final-top`` and checked with ``signoff run
signoff/dlc_top.toml --only ir,grid,routing,layout --out build/so_ir_4``::

  PASS  power        4 of 4 items passed, 345 s
          note: each dlc_bank counts with the 37.09 mW of its own run
  pass drop/VDD: 1.4846 % (at most 2), 10.4 mV at u_bank_se (243.885, 53.829)
  pass drop/VSS: 1.3821 % (at most 2), 9.67 mV at u_bank_nw (58.623, 162.693)

The only failed item was the pending row for the drop, which no longer
matched a failure and has been removed. The script on the new run, VDD::

  worst, mV         u_bank_sw  u_bank_nw  u_bank_se  u_bank_ne
  M9                     7.39       7.10       7.35       6.72
  M8                     7.41       7.13       7.33       6.70
  M7                     8.05       7.88       8.13       7.83
  pins (M6)              9.62       9.67       9.92       9.17
  run                   10.18      10.13      10.39       9.50
  ir_layers: the worst pin of each bank lies within 0.55 mV of the run's own figure

=================================  ===================  ===================
Figure                             R6                   R7
=================================  ===================  ===================
drop VDD                           3.30%, 23.1 mV       1.48%, 10.4 mV
drop VSS                           3.20%, 22.4 mV       1.38%, 9.67 mV
worst M9 node over u_bank_se, VDD  14.4 mV              7.4 mV
worst VDD point outside the banks  15.2 mV              7.2 mV (bitmap SRAM)
power in the drop run              192.4 mW             191.9 mW
router violations                  0                    0
global route overflow, final       0                    0
M7 resource, global route          1,208,991            1,115,287
setup WNS, functional, flow        +36.6 ps             +33.3 ps
hold WNS at FF, flow               +14.8 ps             +17.0 ps
cells and macros, sign-off         52,615 um2           52,621 um2
=================================  ===================  ===================

.. image:: img/r7_ir_vdd_before.png

.. image:: img/r7_ir_vdd_after.png

The maps show the drop on VDD before and after, blue at 0 and red at 23.1 mV,
1 um a pixel. Cells take the run's own figure, and each bank shows the
script's drop along its supply pins. They were drawn with ``python3
scripts/ir_layers.py build/r6_ir VDD build/r6_ir/final.def --map
runs/img/r7_ir_vdd_before.png --scale 23.1``, and the same on
``build/so_ir_4/ir`` with the R7 DEF.

What failed or was left out
---------------------------

The first two top runs of the new layout (``so_ir_1`` and ``so_ir_3``) counted
the banks at 0 mW, 43.6 mW in all, because no bank run had judged the bank GDS
of this build, and their 0.96% is void. The bank was then run whole (``signoff
run signoff/dlc_bank.toml``). It passed every check but ``lock``, which failed
because the locked limits now hold an outline goal that the repository's
copies lack, and it gave 37.09 mW against the 37.25 mW of R6.

The script's resistances are its own reading of the grid, so its figures
differ from the run's by up to 1.0 mV. The mesh and pin steps in the tables
are differences between layer maxima, not a split of one current path.

The analysis lumps each bank's current on its centre line, which is harsher
on the pins than the bank's spread cells. The M7 pair astride that line
serves both cases.

The deck check passed on the R7 GDS (``--only drc --out build/so_drc``)::

  PASS  drc          3 of 3 items passed, 711 s
          note: the deck ran on 137 of the die's 682 windows; --seed draws others
          note: 136604 markers lie in 14 rules that stock blocks break too, and are not judged

It judged 137 sampled windows, as in R6. No rule outside the 14 stock classes
fired. Within them, V7.M8.AUX.2 markers rose from 37,821 to 71,999 with the
denser M7 to M8 vias, and V6.M7.AUX.2 from 12,381 to 13,302.

Setup slack of the rebuilt top fell by 3.3 ps in the flow's own report. Flat
timing, the clock scripts and the other sign-off checks were not run on the R7
layout.

R10: hash regions and spares sized for the later hash
=====================================================

The bank was rebuilt from the frozen netlist (``make final-bank abstract-bank``)
with its two hash regions and their spares sized for the later hash, and the
sign-off command ran the layout and timing groups on it
(``signoff run signoff/dlc_bank.toml --only timing,layout,placement,routing``).

Cause
-----

Run R6 left each region at about 47% of its area, with 28 spares in each, 10
of them XOR2 or XNOR2, and routing filled every free site. The later hash keeps
three rounds of 3-input XOR, and synthesis of the patched bank gave about the
same cone area (``set_hash`` 395 cells and 63.0 um2 against 405 and 63.2,
``unhash`` 390 and 70.9 um2 against 478 and 74.0). Written out flat, its
output bits take up to 13 inputs where today's take 11, so a mapping that
flattens the rounds needs up to 29% more XOR.

Fix
---

Each region is sized for its synthesized cones with 25% growth and its spares,
at 45%. The spares are 12 XOR2 or XNOR2 cells and three buffers for each mix
instance, with a few inverters and gates, spread over each region on a grid
with one tie cell for every 16 spares. A first build with 27 XOR spares per
instance routed at 54.1% utilization, past the 52% +- 2 target, so the spares
were cut back and their area now counts in the outline.

==========================================  ==============  ==============
Figure                                      R6              R10
==========================================  ==============  ==============
Bank outline, um                            105.25 x 98.28  105.52 x 98.28
Die area, goal at most 10,400 um2           10,344 um2      10,370 um2
Utilization placed, routed                  51.1%, 53.5%    50.9%, 53.6%
``set_hash`` region, um                     10.3 x 15.4     11.4 x 17.0
``set_hash`` cones, spares and ties         451, 29         459, 73
``set_hash`` utilization as routed          45.7%           40.6%
``unhash`` region, um                       11.1 x 16.5     12.5 x 18.6
``unhash`` cones, spares and ties           707, 29         692, 105
``unhash`` utilization as routed            48.2%           41.5%
XOR2 and XNOR2 spares in both regions       20              120
Setup and hold slack, sign-off, ns          +0.203, +0.016  +0.212, +0.014
Router violations                           0               0
==========================================  ==============  ==============

Sign-off's lines::

  PASS  placement, grid, macros, routing, electrical, parasitics, slack,
        corners, constrained, clocks, exceptions, sdc, power, ir
  setup_slack_ns=0.21213 hold_slack_ns=0.014329 die_area_um2=10370
  SIGNOFF PARTIAL dlc_bank (not signed off): 14 passed; not applicable: antenna

The floorplan check passed (50.9% placed) and the targets script read 53.6%
routed. The function, logic, DRC, LVS and project groups were not run on this
build, and the top was not rebuilt on the new bank outline.

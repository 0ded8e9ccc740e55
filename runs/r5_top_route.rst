R5: top through clock tree, routing and GDS
===========================================

The top was taken from placement to a merged GDS with the bank views of R2.
Figures are the flow's own, extracted, in functional mode.

====  ==========================================  ================  ===============  ====  ====================
Run   Change                                      Final WNS / hold  Overflow         DRC   Result
====  ==========================================  ================  ===============  ====  ====================
2     first whole chain                           +76.6 / +15.9     0                0     rst_n, reg_rst_n
                                                                                            without buffer
3     buffer behind each reset pin                +82.4 / +13.8     0                0     kept
4     new RTL (R3)                                +87.3 / +18.7     1 / 2 / 4        0     rejected
5     route adjustment 0.25 to 0.20               +51.1 / +17.8     0                0     IR estimate 4.1%
6     M8 pitch 20 to 10 um, M9 40 to 20 um        +59.4 / +18.5     0                0     IR estimate 2.5%
7     flops swapped before the fences             +83.5 / +14.3     0                0     skew 51.4 ps
8     tree with skew bounded at 50 ps             +85.0 / +15.7     0                0     kept
10    a buffer at every output with another load  +45.8 / +15.7     0                0     kept
====  ==========================================  ================  ===============  ====  ====================

Diagnosis
---------

Run 4 left four gcell edges one track over capacity at the north spine, which
100 congestion iterations did not clear; a route adjustment of 0.20 did. In run
7 the list-port and register-port fences had lost their flops in the scan swap,
so the flops are now swapped before the fences are drawn; the top's registers
then arrived 28 ps after the banks' mean until the tree's skew was bounded. The
port buffer check failed on ``scan_out[39]``, whose net also fed an inverter,
so every output with another load gets a buffer.

Clock over both levels (run 10, 24,548 clock pins): 377.3 to 400.8 ps at SS
with 23.6 ps of skew, 214.7 to 235.8 ps at FF with 21.1 ps. Sign-off,
``--only slack,electrical,clocks,placement,routing,grid,antenna``::

  PASS  placement 4/4, grid 7/7, electrical 13/13, slack 36/36, routing 6/6, clocks 16/16
  N/A   antenna      the kit has no antenna rules
  setup_slack 0.0612 ns, hold_slack 0.0172 ns, clock_latency 0.396 ns, clock_skew 0.024 ns

The static drop estimated by the router's own analysis at a 0.1 activity was
2.44% per rail against the top's 2.0% share, with the bumps of
``scripts/power_sources.py``. It is an estimate on typical-only SRAM views.
This run used the bank views of R2, which predate the 28-entry buffer; R6
repeats it on the frozen RTL.

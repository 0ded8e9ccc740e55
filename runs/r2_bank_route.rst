R2: bank through clock tree, routing, GDS and views
===================================================

The placed bank of R1 went through ``4_cts``, ``5_1_grt``, ``5_route``,
``6_final`` and the abstract stage. The figures are from the extracted final
database in functional mode.

========================================  =========  =====  ========  ====  =====================
Step                                      Setup WNS  TNS    Hold FF   DRC   Result
========================================  =========  =====  ========  ====  =====================
SRAM clock pins on the nearest leaf       +42.4      0      +9.4      -     two SRAMs at 330 ps
                                                                             against 190 ps
Each SRAM on a buffer of its own          +46.9      0      +10.1     -     SRAMs 45 ps late
A buffer in front of the SRAM clock       +93.1      0      +9.6      -     kept
pins before the tree
First detailed route                      +30.6      0      +11.0     627   M4 spacing at the
                                                                             near SRAM column
SRAM columns on the track grid            +45.6      0      +6.7      0     port_buffers failed
Buffers behind inputs that meet logic     +55.9      0      +11.0     0     placed 54.1%
Core sized for 4% placement growth        +53.1      0      +5.2      0     hold thin
Hold margin 10 to 20 ps                   +47.5      0      +15.3     0     kept
========================================  =========  =====  ========  ====  =====================

Diagnosis
---------

All 627 violations lay at the pins of the SRAM column at x = 21.32 um, off the
M3 and M5 track grid, while the far column at x = 2.16 um was clean. Both
columns now snap to a 0.432 um grid. Reconnecting the SRAM clock pins to a
register leaf after the tree, as usually done, left two SRAMs on a leaf 33 um
away, so the SRAM clock pins now get a buffer before the tree and the tree
balances them with the registers. Seven inputs went straight into AND gates,
which the sign-off's port buffer check refuses, so a buffer now stands behind
every such input.

Sign-off, ``--only slack,electrical,clocks,placement,routing``::

  PASS  placement    4 of 4 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  routing      6 of 6 items passed
  PASS  clocks       10 of 10 items passed
  figures: setup_slack_ns=0.059099 hold_slack_ns=0.015778

Clock insertion at SS 190 to 200 ps (mean 195 ps), 10 ps of skew. This run
was made on the bank RTL with a 32-entry buffer; R6 repeats it on the frozen
RTL. Not run here: drc, lvs, power, ir and the function checks.

R6: both levels on the frozen RTL, and the full sign-off
========================================================

Both levels were rebuilt from the RTL frozen at commit 48d86e5 (combining
buffer 28 deep, six spill credits) through GDS and views (``make final-bank
abstract-bank final-top``), and the sign-off command ran in full on each,
bank first (``signoff run ... --record``).

Fixes on the way
----------------

================================================  =========================================  ==================================
Seen                                              Cause                                      Fix
================================================  =========================================  ==================================
reset check: ``scan_out`` unknown after reset     a chain's last flop has no reset           scan_out gated with test_mode at
in functional mode, 39 of 40 bits                                                            the stitch
``electrical``: 8 bank scan outputs meet logic    the new gates drove the ports directly     a buffer behind each gate
routed bank utilization 54.6% (52% +- 2)          tree and hold repair add about 5% after    core sized for 7% growth: 51.1%
                                                  placement                                  placed, 53.5% routed
43 router violations at x = 111.35 um, M6         the larger bank put a top M6 strap at the  1 um halo round each bank for
shorts and spacing                                west banks' M6 pins                        the top's grid: 0 violations
``structure``: 28 unread top inputs               reserved record bits and reg_wdata 31:16   listed under ``[[allow]]``
``crossings``: 59 register-port crossings         handshake not yet listed                   listed: synchronizer, qualified
unlisted
================================================  =========================================  ==================================

Bank sign-off (``signoff run signoff/dlc_bank.toml --record``)::

  SIGNOFF PASS dlc_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  setup_slack_ns=0.20319 hold_slack_ns=0.015693 power_mw=37.245 ir_drop_pct=0.818
  lines 99.5%, branches 99.0%, mutants 90% (control 95%), utilisation 53.5%

TOP_SIGNOFF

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

The bitmap's repeat-hold bits were then rewritten at constant indices (commit
5d511fc), because the first full top run's rtl check found 1,021 u_bitmap
registers differing from the RTL and loops through ``u_bitmap.head_repeat``
only in the RTL; the top was rebuilt from it. The bench's first reset now
holds the test controls low, since the power run on the final top netlist
shifted instead of resetting while random test controls were applied.

Top sign-off (``signoff run signoff/dlc_top.toml --record -j 4``), checks as
they finished::

  PASS  size, placement, structure, design, equiv, crossings, lvs, parasitics,
        electrical, slack, corners, rtl, routing, grid, power, coverage, bench,
        exceptions, constrained, clocks, sdc, macros
  FAIL  gatesim      19 of 22 items passed
        fail final/test=spill: fails from seed1: dlc_bank.sv:312: Assertion failed in dlc_tb.dut.u_u_bank_ne
  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 3.3027 % (at most 2), 23.1 mV at u_bank_se (243.885, 53.829)
        fail drop/VSS: 3.2031 % (at most 2), 22.4 mV at u_bank_se (243.885, 53.445)
  PASS  mutants, drc, goals
  FAIL  levels       dlc_bank: build/signoff/dlc_bank/report.json says PASS, but changed since: rtl/top/dlc_bitmap.sv
  SIGNOFF FAIL dlc_top (not signed off): 26 passed; failed: gatesim, ir, levels

The gatesim failures fire at 24 ns, before the bench's first reset at about
30 ns: the bank RTL's assertions arm after eight cycles of their own reset,
and the power-up state of the final top netlist met that guard at seed 1. The
synthesized netlist passes from every start. The top's drop is 3.3% against
its 2.0% share; the worst point is in the southeast bank, fed through the top's
M8 and M9 mesh from bumps 40 um apart. Both stand in ``signoff/pending``, and so does ``levels``: the bank's
passing run predates the bitmap change, a file of the bank's bench, so the bank
must be run again before the top.

Project checks on the same layouts (``make checks``): every chain of both
levels shifts; no control output is unknown after reset in the RTL, the
synthesized and the final netlists; flat timing +36.6 ps setup and +14.7 ps
hold, with every bank crossing positive (worst +70.8 ps into ``u_bank_nw``);
clock insertion up to 427.9 ps at SS with 33.1 ps of skew; bank utilization
53.5% routed, channels 10.97 um, SLVT 5.6% over both levels.


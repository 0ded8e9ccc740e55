R21: spare islands in the 900 MHz grade and the metal-only ECO to revision 0x03
===============================================================================

R21 is the development build of release 1.2 on 25 December 2026: the 900 MHz
grade laid out again with spare islands, its bank port budgets derived again,
and its top changed in metal alone to ``ID`` revision 0x03. It ran in the
development checkout, with ``make grade``, ``make metal-reach metal-reach-bad
metal``, ``make check-contexts`` on the grade's assembly, ``make
check-800-defs``, and then::

  make signoff-900 SIGNOFF_ARGS=--record
  make signoff-metal SIGNOFF_ARGS=--record

Each sign-off ran with no other sign-off beside it. The files of the build are
those of commit b126fe7. The release run of release 1.2 on a clean checkout is
not part of R21.

The grade's base
----------------

Both levels were laid out again from the floorplan, with 20 spare islands in
the bank and 34 in the top (Plan, section Spare islands), and the top from a
synthesis that keeps the nets a metal-only change reads. Its first layout
routed those nets on any layer. On that layout the reach check failed: three
nets of the patch (``lane_page[2]``, ``lane_page[3]`` and
``u_round_tag.lane_enabled[0]``) had wire on M5, and a trial of the stage
there moved M5, M6 and M7 wires of base nets and of neighbours. The grade's
routing steps now keep the 149 hook nets on M2 to M4 (Plan, section Nets kept
for the change), and the top's flow setup rose from +29.4 ps to +38.1 ps with
them.

The first layout of release 1.2 then failed the bank budget check on two
contexts, and the budgets were derived again (Plan, section Bank port budgets
of the new layout):

==============================  ===========  =========  =========  ==========
Build                           Budgets in,  Bank,      Top,       Top, hold
                                out, scan    setup      setup      (flow)
                                             (flow)     (flow)
==============================  ===========  =========  =========  ==========
release 1.1 (R18, R19)          450/500/800  +42.3      +22.0      +12.4
first layout of 1.2             450/500/800  +48.0      +38.1      +14.8
final layout of 1.2             500/550/825  +15.5      +37.5      +11.3
==============================  ===========  =========  =========  ==========

``make check-contexts`` on the final layout::

  contexts: u_bank_sw  input           461.3 ps against  500.0 ps, margin   38.7 ps
  contexts: u_bank_nw  output          423.3 ps against  550.0 ps, margin  126.7 ps
  contexts: u_bank_ne  scan input      785.4 ps against  825.0 ps, margin   39.6 ps
  contexts: PASS in every session

``make check-800-defs`` passed after the shared scripts changed and after the
budget change: the four 800 MHz final DEFs equal run R16's.

.. image:: img/dlc_top_900_r21_final.png
   :width: 600
   :alt: routed dlc_top_900 of release 1.2 with its spare islands (run R21)

Sign-off of the base
--------------------

``make signoff-900 SIGNOFF_ARGS=--record`` ran from 04:15 to 05:13 UTC: the
project's checks on the grade's assembly beside the bank's sign-off, then
the top's. Both runs recorded their figures in ``runs/signoff.csv``, so their
``record`` check had nothing to compare::

  SIGNOFF PASS dlc_bank_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS dlc_top_900: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Excerpts of the top's run::

  PASS  equiv        6 of 6 items passed, 274 s
  PASS  slack        36 of 36 items passed, 343 s
  PASS  ir           2 of 2 items passed, 1291 s
  PASS  drc          3 of 3 items passed, 2076 s
  PASS  clocks       16 of 16 items passed, 2530 s

The spare flops, which the RTL does not have, passed the equivalence and RTL
checks at both levels. Worst paths:

=============  ===================================================  ========
Level, check   Path                                                 Slack
=============  ===================================================  ========
bank, setup    ``scan_in[0]`` to ``u_set_table.spill_head[2]/SI``   +13.1 ps
bank, hold     ``u_set_table.u_even.s0_word[4]`` to its SRAM's      +17.4 ps
               ``raddr_in[4]``
top, setup     ``list_ready`` to ``u_list_out.skid_word[21]/D``     +40.8 ps
top, hold      ``u_xbar.g_crosspoint[2].key_q[12]`` to              +11.3 ps
               ``u_bitmap.filter_valid[4]/SI``
flat, setup    ``list_ready`` to ``u_list_out.skid_word[21]/D``     +32.4 ps
flat, hold     at FF, functional mode                               +11.3 ps
=============  ===================================================  ========

The bank's worst setup path is a scan input in functional mode, whose
internal share fell from 271 ps to 246 ps with the 825 ps budget. Flat
timing in shift mode meets setup by 644.1 ps.

``make checks-900`` on the grade's assembly passed every check: scan through
the 8 bank chains and the 40 top chains with the spare flops in them, reset
at 1.111 ns, flat timing in both modes at SS and FF with the bank-crossing
table (least crossing slack 68.0 ps), clock insertion 444.6 ps at SS (265.8 ps
at FF) and skew 31.8 ps over 24,014 sinks with the spare flops among them,
bank utilization 53.2%, SLVT 5.8% in the bank, 2.9% at the top and 4.9% over
both levels, and the budgets against the four contexts. IR drop: bank 0.92%
on VDD and 0.875% on VSS, top 1.66% and 1.55%.

The metal-only ECO
------------------

The reach check on the routed base passed, and failed on the patch with a
missing net::

  metal: reach check passed, report in build/dlc_top_900_metal/metal_reach.rpt
  metal-reach-bad: the reach check failed on the missing net, as it must

The stage (about 1 minute)::

  metal: 14 spares used, 41 nets changed, 0 router violations, 0 antenna violations
  timing: final func setup_wns           37.5 ps
  timing: final func hold_wns_fast       11.3 ps

Its mask report against the base::

  cells: 0 added, 0 removed, 0 moved or changed
  nets changed: 41
  masks touched: M2, M3, M4, V1, V2, V3

Trials of the stage came first, in scratch copies. On the layout whose hook
nets were routed on any layer, the stage with the changed nets free routed
their branches on M5 to M7 as well, and with the changed nets kept on M2 to
M4 the router routed the base nets that had M5 wire again and moved the M5
and M6 wires of two neighbours to make way. On the final base, with the hook
nets on M2 to M4, the branches stayed on M2 to M4, but one neighbour's via
stack moved, on M5 and V4. Holding every other net (the router's first
nets, ``tools/layout_hooks.tcl``) ended that: no net but the 41 changed ones
differs.

.. image:: img/dlc_top_900_metal_r21_spares.png
   :width: 600
   :alt: the metal ECO'd top, every spare island and the changed nets (run R21)

The picture draws every spare cell in the base, the 14 spares that the ECO
took and the 30 changed nets other than the islands' ties.

Sign-off of the metal level
---------------------------

The first frozen check, with M1 among the kept layers, failed on M1 alone::

  fail layer/M1: 36 changes: _00995_ (VIA12 new at 183.465 111.123), lane_page[1] (VIA12 new at 170.613 200.151), ...

All M1 differences are the V1 vias' enclosures (the mask report finds no M1
wire), so M1 left the kept layers (Plan, section The metal-only change,
revision 0x03). With M5 to M9 and V4 to V9 kept, the frozen check passed::

  PASS  frozen       17 of 17 items passed, 156 s
  figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=41

``signoff run signoff/dlc_top_900_metal.toml --record`` ran alone from 05:32
to 06:20 UTC, after ``make signoff-metal`` had run the project's checks on
the metal ECO'd assembly::

  SIGNOFF PASS dlc_top_900_metal: 30 passed; not applicable: antenna, rebuilt, faults, record
  PASS  frozen       17 of 17 items passed, 486 s
  PASS  equiv        6 of 6 items passed, 859 s
  PASS  gatesim      24 of 24 items passed, 972 s
  PASS  drc          3 of 3 items passed, 2381 s
  PASS  clocks       16 of 16 items passed, 2788 s

Equivalence is against the resynthesized patched RTL, whose 35,429 cells
differ from the base's netlist far beyond the patch. A first run of this
level (05:14) failed gate-level simulation in the ``flag6`` run at cycle
20,712, in the final netlist only: the run's second start drove ``scan_en``
and ``test_mode`` at random with the checks still armed, and the final
netlist is the only one with scan chains. The bench patch now keeps the test
controls low at a second start, and the run above passed gate-level
simulation in all 24 items.

===============================  ============================  ============================
Figure                           ``dlc_top_900`` (base)        ``dlc_top_900_metal``
===============================  ============================  ============================
setup at SS, sign-off            +40.8 ps                      +39.2 ps
hold at FF, sign-off             +11.3 ps                      +11.3 ps
worst setup path                 ``list_ready`` to             the same
                                 ``u_list_out.skid_word[21]``
flat setup at SS, functional     +32.4 ps                      +33.4 ps
flat hold at FF                  +11.3 ps                      +11.3 ps
clock insertion, skew at SS      444.6 ps, 31.8 ps             444.6 ps, 31.8 ps
IR drop VDD, VSS                 1.66%, 1.55%                  1.66%, 1.55%
wire length                      359,240 um                    359,943 um
===============================  ============================  ============================

``make checks-metal`` passed every check on the metal ECO'd assembly: scan
through all 48 chains, reset at 1.111 ns with ``ID`` 0x444C_4303, flat timing
in both modes at SS and FF, the clock, the targets and the bank budgets
against the four contexts (least margins 38.7 ps for setup, 25.8 ps for
hold).

ECO stamps
----------

The ECO copies' stamps now follow the content of what they read. In a copy
of the development checkout, one comment line inside the hunk of
``eco/hash_eco.patch`` that touches ``rtl/bank/dlc_set_hash.sv`` was changed
and ``make eco-synth-bank`` run:

==============================  ==========================================================
Step                            What make did
==============================  ==========================================================
before the change, old stamps   copied and patched the sources, and synthesized nothing
first make, new stamps          synthesized both ECO levels once, to the same netlists
second make                     nothing
changed patch line              ``changed inputs: build/dlc_bank_eco/synth.stamp``, and
                                synthesized the bank (23,929 cells)
make again                      nothing
patch restored                  synthesized the bank again, to the first netlist
==============================  ==========================================================

``make handoff-metal-dlc_top`` wrote the metal ECO'd top's views into
``build/handoff/metal/dlc_top`` (GDS, LEF, Liberty and SPEF at each corner,
netlist, SDC of both modes), and printed::

  handoff: metal dlc_top functional clk period 1111 ps, expected 1111

``env HOME= .ci/run`` passed on a clean clone of commit b126fe7, 05:32 to
05:55 UTC, beside the metal level's sign-off.

Not run in R21: the release run of release 1.2 on a clean checkout, the
hand-off of the other designs, and ``make check-bad-900``.

R22: release 1.2, every level of both grades signed off on one clean checkout
=============================================================================

Release 1.2 is commit 26ab721: the 800 MHz grade as released in 1.0.1, the
900 MHz grade laid out again with spare islands, and its top changed in metal
alone to ``ID`` revision 0x03 (level ``dlc_top_900_metal``), all as built in
run R21. Commit 26ab721 differs from R21's files (commit b126fe7) only in
R21's record and in one make rule (below). R22 built it on a clean clone of
that commit with an empty ``build/``, on 25 December 2026, times UTC, and ran
in that checkout::

  make -j 2 final-bank abstract-bank final-top eco-bank eco-synth-top eco-top grade metal metal-synth
  make release
  signoff run signoff/dlc_bank.toml --release
  signoff run signoff/dlc_top.toml --release

``make release`` signs off the five levels that the release changes or ships
(the ECO'd and the grade's banks, then the three tops one after the other).
The frozen 800 MHz levels, from which the ECO'd ones start, were signed off
by the two commands after it, each with ``--release``: the bank beside the
grade's top, the top alone after ``make release`` had ended.

Attempts before the run
-----------------------

* 06:59: the parallel build stopped at once with ``No rule to make target
  'build/dlc_top/2_floorplan.def'``. The grade's stages read their pins from
  the 800 MHz floorplan's DEF, which the floorplan stage writes beside its
  database but no rule named, so a serial build found the file and a
  parallel one did not. Commit 26ab721 names it as a product of that stage.
* 07:00 to 07:49: a first run of commit 26ab721, in a checkout placed where
  the sign-off command found no lock to compare: its ``lock`` check read
  ``N/A`` in the first three runs. It was ended, and none of its verdicts is
  used. Its build's final DEFs were those below.

The run
-------

* 07:50 to 07:59: the build. Every final DEF and final netlist of the seven
  levels is byte for byte that of R21's development build (SHA-256 compared),
  and the grade's GDS files are too, but for the date records of the library
  and its structures.
* 07:59: ``make release`` checked that nothing is pending, and ``make
  check-800-defs`` and ``make check-dropin`` passed::

    800 MHz grade: the four final DEFs equal release 1.0.1's (run R16)
    dropin: PASS

* 07:59 to 08:24: the two banks' release runs, beside the project's checks
  on the four assemblies (``checks``, ``checks-eco``, ``checks-900``,
  ``checks-metal``).
* 08:24 to 08:58 the ECO'd top, 08:58 to 09:47 the grade's top, and 09:47 to
  10:30 the metal ECO'd top, each alone but for the frozen bank's run
  (09:21 to 09:42).
* 10:30 to 11:06: the frozen top, with the hand-off views written beside it
  (below).

Every run passed at its first attempt in this checkout, and no process of it
was ended.

Verdicts
--------

From ``make release`` (``build/release``)::

  SIGNOFF PASS dlc_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS dlc_bank_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS dlc_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS dlc_top_900: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS dlc_top_900_metal: 31 passed; not applicable: antenna, rebuilt, faults

From the frozen levels' runs::

  SIGNOFF PASS dlc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS dlc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every run is a release run (``"release": true`` in its report), its
``lock`` check passed, and its ``record`` check passed against the rows in
``runs/signoff.csv``: R16's for the 800 MHz levels and R21's for the grade's.
No run recorded figures.

Figures
-------

From the release runs' reports (``build/signoff/LEVEL/report.json``); every
figure equals R21's for the grade and R16's for the 800 MHz levels.

==================================  =======================================================================  =========
Level, check                        Worst path                                                               Slack
==================================  =======================================================================  =========
``dlc_bank_900``, setup SS          ``scan_in[0]`` to ``u_set_table.spill_head[2]/SI``                       +13.1 ps
``dlc_bank_900``, hold FF           ``u_set_table.u_even.s0_word[4]`` to its SRAM's ``raddr_in[4]``          +17.4 ps
``dlc_top_900``, setup SS           ``list_ready`` to ``u_list_out.skid_word[21]/D``                         +40.8 ps
``dlc_top_900``, hold FF            ``u_xbar.g_crosspoint[2].key_q[12]`` to ``u_bitmap.filter_valid[4]/SI``  +11.3 ps
flat, grade, setup SS               to ``u_list_out.skid_word[21]/D``                                        +32.4 ps
flat, grade, hold FF                to ``u_bitmap.filter_valid[4]/SI``                                       +11.3 ps
``dlc_top_900_metal``, setup SS     ``list_ready`` to ``u_list_out.skid_word[21]/D``                         +39.2 ps
``dlc_top_900_metal``, hold FF      ``u_xbar.g_crosspoint[2].key_q[12]`` to ``u_bitmap.filter_valid[4]/SI``  +11.3 ps
flat, metal, setup SS               to ``u_list_out.skid_word[21]/D``                                        +33.4 ps
flat, metal, hold FF                to ``u_bitmap.filter_valid[4]/SI``                                       +11.3 ps
``dlc_bank_eco``, setup SS          ``u_bank_in.in_valid[2]`` to ``u_bank_in.lane_set[29]/D``                +158.9 ps
``dlc_bank_eco``, hold FF           ``u_set_table.u_odd.s1_tag[15]`` to ``u_set_table.u_odd.s0_tag[14]/SI``  +14.1 ps
``dlc_top_eco``, setup SS           ``u_bitmap.queue_slot[0]`` to ``u_bitmap.absorb_region[13]/D``           +51.1 ps
``dlc_top_eco``, hold FF            ``u_xbar.g_crosspoint[0].key_q[129]`` to ``u_merge.input_key[101]/SI``   +15.0 ps
``dlc_bank``, setup SS              ``u_combine_buf.entry_valid[1]`` to ``u_set_table.u_odd.s0_tag[20]/D``   +183.1 ps
``dlc_bank``, hold FF               ``rec_round[0]`` to ``u_bank_in.in_slot[0]/D``                           +15.6 ps
``dlc_top``, setup SS               ``u_bitmap.queue_slot[0]`` to ``u_bitmap.absorb_region[13]/D``           +51.1 ps
``dlc_top``, hold FF                ``u_xbar.g_crosspoint[0].key_q[129]`` to ``u_merge.input_key[101]/SI``   +15.0 ps
==================================  =======================================================================  =========

The flat rows come from ``make checks-900`` and ``make checks-metal``
(``build/checks_900/flat`` and ``build/checks_metal/flat``). Flat timing in
shift mode meets setup by 644.1 ps on both grade assemblies.

Static IR drop (sign-off, VDD and VSS, share of 0.7 V): ``dlc_bank_900``
0.92% and 0.875%, ``dlc_top_900`` and ``dlc_top_900_metal`` 1.66% and
1.55%;
``dlc_bank_eco`` and ``dlc_bank`` 0.82% and 0.78%, ``dlc_top_eco`` and
``dlc_top`` 1.48% and 1.38%.

The metal-only ECO
------------------

The build ran the reach check on the routed base and then the stage::

  metal: reach check passed, report in build/dlc_top_900_metal/metal_reach.rpt
  metal: 14 spares used, 41 nets changed, 0 router violations, 0 antenna violations

Its reach, stage and mask reports are byte for byte R21's. The mask report
against the base ends::

  cells: 0 added, 0 removed, 0 moved or changed
  nets changed: 41
  masks touched: M2, M3, M4, V1, V2, V3

The metal level's release run judged the change against the base with its
``[frozen]`` table::

  PASS  frozen       17 of 17 items passed, 302 s
  figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=41

and its items ``base_layers``, ``clock_tree``, ``ports``, ``pins``,
``pin_order``, ``outline`` and each kept layer, M5 to M9 and V4 to V9,
read 0 changes.

Spares: 20 islands of 15 cells in the bank (300 cells, 1.17% of its
cells) and 34 in the top (510 cells, 1.32%). The ECO took 14 of the top's: 2
flops, 6 INV, 4 AOI22 and 2 AO22, from islands 9, 10, 12, 14, 16 and 17.

Project checks
--------------

From ``make release`` (``build/release/checks*.log``), every check passed on
each of the four assemblies:

================================  ==============  ==============  ==============  ==============
Check                             frozen, 800     ECO'd, 800      900 MHz grade   metal ECO'd
================================  ==============  ==============  ==============  ==============
scan shift, chains failed         0 of 8 bank,    0 of 8, 0 of    0 of 8, 0 of    0 of 8, 0 of
                                  0 of 40 top     40              40              40
reset, RTL and netlists           PASS            PASS            PASS            PASS
flat, both modes, SS and FF       PASS            PASS            PASS            PASS
flat setup at SS, func            +35.7 ps        +35.7 ps        +32.4 ps        +33.4 ps
flat hold at FF                   +15.7 ps        +14.5 ps        +11.3 ps        +11.3 ps
clock insertion at SS, skew       431.8, 31.7 ps  431.8, 31.7 ps  444.6, 31.8 ps  444.6, 31.8 ps
clock insertion at FF             255.2 ps        255.5 ps        265.8 ps        265.8 ps
bank utilization                  53.8%           53.3%           53.2%           53.2%
SLVT: bank, top, both             6.6, 8.5, 7.2%  6.7, 8.5, 7.3%  5.8, 2.9, 4.9%  5.8, 2.9, 4.9%
bank budgets against contexts     not part of     not part of     PASS            PASS
                                  the grade       the grade
================================  ==============  ==============  ==============  ==============

The clock figures count 24,014 sinks of ``clk`` at the grade's top, the spare
flops among them.

Pictures
--------

``make run-picture-900 run-picture-metal`` drew the grade's two pictures and
the metal ECO'd top's picture from this build, under the target's default
run name; all three are byte for byte R21's files in ``img/``:

.. image:: img/dlc_top_900_metal_r21_spares.png
   :width: 600
   :alt: the metal ECO'd top of release 1.2, every spare island and the changed nets (runs R21 and R22)

Hand-off views
--------------

``make handoff`` ran in the same checkout from 10:37 to 10:41, beside the
frozen top's run: it wrote the views of every design into
``build/handoff`` (frozen, ECO'd and 900 MHz at both levels, and the metal
ECO'd top), each corner's Liberty in a session of its own, and printed for
each level its constraints' period, for example::

  handoff: metal dlc_top functional clk period 1111 ps, expected 1111

As a check that each corner's view holds its own corner's delays, the first
``cell_rise`` entry of ``list_valid`` in the metal ECO'd top's views reads
549 ps at SS, 393.7 ps at TT and 304.7 ps at FF.

After the release
-----------------

``make release`` of commit 26ab721 signs off the five levels that release
1.2 changes or ships, and R22 signed off the frozen levels by hand. Since
then, ``make release`` signs off all seven itself (the frozen bank beside the
other banks, the frozen top first among the tops), and its summary prints
the scan checks' verdicts, which its pattern had missed (they read ``scan:
dlc_bank PASS`` and ``scan: dlc_top PASS`` in every checks log of R22).


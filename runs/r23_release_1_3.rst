R23: release 1.3, the mended top laid out again and every level signed off
==========================================================================

Release 1.3 mends two faults of the top (commit 0c67aa1): the region walk
could send two words of one bitmap SRAM under each other's index, and a
register reset in the cycle that executes an ``ARM`` write loaded the round
without performing the arm. The bench runs ``walk`` and ``reset_reg`` now go
on with the steps ``walk_order`` and ``arm_reset``, which fail on the RTL
before the mend (commit 0a1f4fc)::

  ERROR cycle 15284 (19105000): round 0: region word 400000000000535e holds no logged page of the round
  ERROR cycle 45803 (57253000): register reset 273 ps after the edge sampling an arm of round 1: ARM 00050001, STATUS 000c0000, expected ARM 00050007 with round 0 open, or ARM 00010001 with round 1 open and round 0 closing

With the mend every bench run passes on the RTL and on the patched copies of
revisions 0x02 and 0x03, at both periods. The banks do not change. Every top
level is laid out again. All times are UTC on 25 December 2026.

Development build
-----------------

The first build of the mended top, in the development checkout, found two
faults of the flow and one of the plan:

* The 900 MHz top's fix stage stopped with ``no pin left of the net of
  hold13251/A``: two hold buffers in a row behind a port were taken out.
  Commit 51d0307 passes such a list by, since the second buffer's list finds
  the merged net. The 800 MHz tops gave the same databases as before it.
* The reach check of release 1.2's metal-only patch failed on the grade's new
  routed top::

    spare: none_01  aoi22  spare_island_21_aoi22_0  at (143.2, 57.4) page_0 130.8 um, page_1 155.7 um; 262.0 um over the least
    beyond 40 um over the least: 3
    Error: metal_eco.tcl, 314 metal: 3 gates or moves of the patch lie beyond 40 um of their nets

  A metal-only change fits the layout it was drawn for, and every mask of the
  grade's top is new, so commit 62c2b2b synthesizes the grade's top from the
  revision 0x03 copy and takes level ``dlc_top_900_metal`` out of the build,
  CI and release. Its flow runs at commit 26ab721.
* The floorplan check of that top failed on the islands' reach::

    FAIL  island reach: 54.3 um from the farthest of 87173 row points where logic stands at (298.1 50.1), at most 25.0

  A probe of the placement stage showed a staging flop and its gates placed
  over ``u_bank_se`` at x = 262 to 268 um by global placement, where the
  island script counts no logic, and moved 35 um east into the die's margin
  by detailed placement. Commit 917558d legalizes the top before its islands
  are placed::

    PASS  island share of the cells: 34 islands, 510 cells, 1.32% of 38757 logic cells, 0.8% to 1.6%
    PASS  island reach: 21.9 um from the farthest of 87173 row points where logic stands at (154.8 1.2), at most 25.0

  The grade's bank sets no such flag. Its final DEF is release 1.2's, and its
  check reads 19 islands and 285 cells, 1.12% of 25,377 logic cells, reach
  19.3 um. Earlier records gave it 20 islands and 300 cells.

Before the release, the sign-off command's function checks ran on the
mended sources of ``dlc_top`` and ``dlc_top_900`` (lock, design, bench,
coverage, mutants) and passed, as did its slack check on each new top.

The release run
---------------

The release is commit c9bd3bd. It was built on a clean clone with an empty
``build/`` (a link to a cache folder), first at commit be0c2dc, then at
958469f and c9bd3bd, which differ from it in the 900 MHz top's placement
(958469f and after) and in a recorded figure (c9bd3bd). The 800 MHz final
DEFs and the banks' are the same at all three commits, and the 900 MHz top's
at the last two (SHA-256 compared):

* 21:19 to 22:09: the three banks side by side with the project's checks on
  the three assemblies. A spill rate measurement run beside them in the
  development checkout took the machine's memory, and the out-of-memory
  killer ended the ``dlc_bank_900`` run and two layout-tool sessions, one of
  them in the ``dlc_bank`` run, whose ``routing`` check then read ``openroad
  exited with -9``. ``dlc_bank_eco`` passed, then ``dlc_top_eco``; ``dlc_top`` and
  ``dlc_top_900`` were not run, their banks having failed. No verdict of
  ``dlc_bank``, ``dlc_bank_900`` or of the checks on the 900 MHz assembly
  from this invocation is used.
* After commit 917558d the checkout was brought to 958469f and built again;
  only the 900 MHz top's stages changed. ``make release
  RELEASE_LEVELS="dlc_bank dlc_bank_900 dlc_top dlc_top_900"
  RELEASE_CHECKS=checks-900`` then ran from 22:12: the two banks side by side
  with ``checks-900``, ``dlc_top`` from 22:26 and ``dlc_top_900`` from
  22:47 to 23:16. Nothing else ran beside the banks. ``dlc_top_900`` failed
  on the record check alone, 29 checks passing::

    fail wire_length_um: 3.5146e+05, recorded as 3.5924e+05 (within 7.18e+03)

  Its top, legalized before the islands, routes 2.2% less wire than release
  1.2's. The sign-off command's routing check renewed that one figure with
  ``--record`` (``--only routing``), commit c9bd3bd holds the new row, and
  ``make release RELEASE_LEVELS=dlc_top_900 RELEASE_CHECKS=`` ran the level
  again at that commit from 23:20 to 23:47, beside a CI run of the same
  commit in another checkout.

``make check-800-defs`` and ``make check-dropin`` passed in both
invocations::

  800 MHz grade: the four final DEFs equal run R23's
  dropin: PASS

Verdicts
--------

Every run is a release run (``"release": true``), and its ``lock`` and
``record`` checks passed, the record against the rows of runs R16 and R21 in
``runs/signoff.csv`` and, for ``dlc_top_900``'s wire length, run R23's::

  SIGNOFF PASS dlc_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS dlc_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS dlc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS dlc_bank_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS dlc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS dlc_top_900: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The ECO'd top's ``frozen`` check against the new frozen top reads
``cells_added=0 cells_removed=0 cells_resized=2 cells_moved=0
nets_rerouted=0``: the two revision tie cells.

Figures
-------

==================================  =========================================================================  =========
Level, check                        Worst path                                                                 Slack
==================================  =========================================================================  =========
``dlc_top``, setup SS               ``u_ingest.e0_record[105]`` to ``u_watermark.inflight[17]/D``              +71.4 ps
``dlc_top``, hold FF                ``u_xbar.g_crosspoint[0].key_q[115]`` to ``u_merge.fifo_base[833]/SI``     +16.8 ps
``dlc_top_eco``, setup SS           the same path                                                              +71.4 ps
``dlc_top_eco``, hold FF            the same path                                                              +16.8 ps
flat, 800 MHz, setup SS             frozen and ECO'd assemblies                                                +55.6 ps
flat, 800 MHz, hold FF              frozen; ECO'd                                                              +16.6 ps;
                                                                                                               +14.5 ps
``dlc_top_900``, setup SS           ``list_ready`` to ``u_list_out.state[2]/D``                                 +50.0 ps
``dlc_top_900``, hold FF            ``scan_in[39]`` to ``u_reg_port.state[1]/SI``                              +13.9 ps
flat, grade, setup SS; hold FF      900 MHz assembly                                                           +47.2 ps;
                                                                                                               +12.9 ps
``dlc_bank``, setup SS; hold FF     as release 1.0.1                                                           +183.1;
                                                                                                               +15.6 ps
``dlc_bank_eco``                    as release 1.0.1                                                           +158.9;
                                                                                                               +14.1 ps
``dlc_bank_900``                    as release 1.2                                                             +13.1;
                                                                                                               +17.4 ps
==================================  =========================================================================  =========

Static IR drop on VDD and VSS: ``dlc_top`` 1.48% and 1.38%, ``dlc_top_eco``
1.48% and 1.38%, ``dlc_top_900`` 1.66% and 1.55%; the banks as before, 0.82% and
0.78% at 800 MHz, 0.92% and 0.875% at 900 MHz. Coverage of lines and
branches: banks 99.4% and 98.8%, ``dlc_top`` 99.6% and 99.2%,
``dlc_top_eco`` 99.6% and 99.0%, ``dlc_top_900`` 99.6% and 99.2%. Mutants caught:
banks 28 of 30 and 20 of 20, ``dlc_top`` 29 and 17, ``dlc_top_eco`` 29 and
18, ``dlc_top_900`` 29 and 18 (``tb/README.rst``, Surviving mutants).
Synthesized cells: ``dlc_top`` 35,969, ``dlc_top_eco`` 35,938,
``dlc_top_900`` 35,599.

Project checks
--------------

================================  ================  ================  ================
Check                             frozen, 800       ECO'd, 800        900 MHz grade
================================  ================  ================  ================
scan shift, chains failed         0 of 8 bank,      0 of 8, 0 of 40   0 of 8, 0 of 40
                                  0 of 40 top
reset, RTL and netlists           PASS              PASS              PASS
flat, both modes, SS and FF       PASS              PASS              PASS
clock insertion at SS, skew       455.4, 25.2 ps    455.4, 24.8 ps    441.0, 19.3 ps
clock insertion at FF             265.6 ps          265.9 ps          260.7 ps
bank utilization                  53.8%             53.3%             53.2%
SLVT: bank, top, both             6.6, 9.8, 7.6%    6.7, 9.8, 7.7%    5.8, 3.5, 5.1%
bank budgets against contexts     not part of the   800 MHz budgets:  PASS, least
                                  grade             FAIL (scan        margins 54.4 ps
                                                    inputs)           setup, 21.8 ps
                                                                      hold
================================  ================  ================  ================

The 800 MHz bank budget check on the ECO'd assembly, run by hand as in run
R20, fails on the scan inputs, as listed among the README's weaknesses::

  contexts: u_bank_ne  scan input      860.7 ps against  600.0 ps, margin -260.7 ps
  contexts: u_bank_se  output          493.6 ps against  600.0 ps, margin  106.4 ps

Spill rate
----------

``make spill-rate`` in the release checkout (at commit 958469f, 234 runs in
42 s, two at a time) passed: every run finished and lost no record. Extract
of ``build/spill_rate/summary.txt`` (three seeds, min to max; ``ready_low``
counts the cycles of 1,500 with ``ing_ready`` low)::

  grade case       new/cyc rep/cyc   srams   limit  ready_low  first_low  longest   rec/kcyc  lost  ing_ready
  800   A             2.00    0.00    turn  within          0          -        0       4000     0  stays high
  800   E0.5          0.50    0.00     one  within          0          -        0       4000     0  stays high
  800   E1.0          1.00    0.00     one  within    701-716    104-109    31-35  2090-2130     0  falls
  800   F1.5          1.50    0.00  random  within          0          -        0       4000     0  stays high
  800   F1.6          1.60    0.00  random  within       0-79    286-475     0-10  3789-4000     0  falls in 2 of 3 seeds
  800   F2.0          2.00    0.00  random  within    306-352    108-157    12-21  3061-3184     0  falls
  800   G1.0+2        1.00    2.00  random  within          0          -        0       4000     0  stays high
  800   G1.0+3        1.00    3.00  random  within    185-194    519-670    10-13  3482-3506     0  falls
  800   G1.5+1        1.50    1.00  random  within    107-281   392-1096    10-16  3250-3714     0  falls
  900   G1.0+3        1.00    3.00  random  within    213-280    215-557    11-12  3253-3432     0  falls

``make spill-rate-bad`` failed both bad inputs, as it must::

  spill-rate: 800_A_seed1_bad_count: failed as it must in 0.4 s: ERROR cycle 7939: CNT_RECORDS reads 10096, expected 10095
  spill-rate: 800_A_seed1_bad_region: failed as it must in 0.4 s: ERROR cycle 7892: page 00000017a0 accepted and in no run word or region word

A probe bench outside the repository, written to check the Interface's
bound on a record's way to its table, held one bank's spill for 30,099
cycles while two other banks sent new regions into one bitmap SRAM. It is
listed among the README's weaknesses; the design was not changed for it.

Pictures and hand-off
---------------------

``make run-pictures``, ``make run-picture-eco`` and ``make run-picture-900
RUN_PICTURE_RUN=r23`` drew the new tops' pictures in ``img/``; the banks'
pictures are byte for byte the earlier files. ``make handoff`` and ``make
handoff-figures`` for the ECO'd design and for the grade wrote the views and
the integration notes' figures, beside the frozen top's run.

.. image:: img/dlc_top_900_r23_final.png
   :width: 600
   :alt: routed dlc_top_900 of release 1.3 (run R23)

Not run
-------

No full ``--record`` run: every other figure lay within the record check's
2% of the earlier rows, so ``runs/signoff.csv`` keeps them, and its rows of
``dlc_top_900_metal`` belong to release 1.2. ``make checks`` and ``make
checks-eco`` ran once, in the first invocation, on the same 800 MHz build.

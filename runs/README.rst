Runs
====

Each row is a run that decided something. Slack is in ps, setup at SS with
5% OCV and 40 ps uncertainty, hold at FF with 10 ps. Area is cells and SRAMs
(with the four bank outlines at the top). Overflow is global routing's, and
DRC the router's own violations. A record of each run stands beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area um2
     - Record
   * - R1
     - dlc_bank
     - placement
     - +62.8
     - 0
     - -36.2 (ideal clock)
     - 0 (trial)
     - not run
     - 3,918 cells
     - ``r1_trial_placement.rst``
   * - R1
     - dlc_top
     - placement
     - +130.7
     - 0
     - -10.2 (ideal clock)
     - 0 (trial)
     - not run
     - 52,176
     - ``r1_trial_placement.rst``
   * - R2
     - dlc_bank
     - GDS and views
     - +47.5
     - 0
     - +15.3
     - 0
     - 627, then 0
     - 5,531
     - ``r2_bank_route.rst``
   * - R3
     - dlc_top
     - bench
     - workload 3,971 then 4,000 records per kcycle
     -
     -
     -
     -
     -
     - ``r3_workload.rst``
   * - R4
     - dlc_bank
     - synthesis
     - 25,681 cells at depth 32, 23,993 at 28
     -
     -
     -
     -
     -
     - ``r4_depth.rst``
   * - R5
     - dlc_top
     - GDS
     - +45.8
     - 0
     - +15.7
     - 1/2/4, then 0
     - 0
     - 53,663
     - ``r5_top_route.rst``
   * - R6
     - dlc_bank
     - GDS, full sign-off
     - +203
     - 0
     - +15.7
     - 0
     - 0
     - 5,255
     - ``r6_signoff.rst``
   * - R6
     - dlc_top
     - GDS, full sign-off
     - +36.6 (flat)
     - 0
     - +14.7 (flat)
     - 0
     - 0
     - 52,822 with bank outlines
     - ``r6_signoff.rst``
   * - R7
     - dlc_top
     - GDS, drop, grid, routing and layout sign-off
     - +33.3 (flow)
     - 0
     - +17.0 (flow)
     - 0
     - 0
     - 52,621 with bank outlines (cells and macros in sign-off)
     - ``r7_ir.rst``
   * - R8
     - both
     - GDS, gate-level, bench and equivalence checks
     - not checked
     - not checked
     - not checked
     - not checked
     - not checked
     - not checked
     - ``r8_reset_guard.rst``
   * - R9
     - dlc_top
     - synthesis, flat and by module
     - +3 (estimate)
     - 0
     -
     -
     -
     - 9,071, 35,895 cells
     - ``r9_top_cells.rst``
   * - R10
     - dlc_bank
     - GDS, timing and layout groups
     - +212
     - 0
     - +14.3
     - 0
     - 0
     - 5,276
     - ``r10_hash_regions.rst``
   * - H1
     - dlc_bank, dlc_top
     - bench on the hash ECO's patched sources
     - mutant 95 survived, then caught
     -
     -
     -
     -
     - 24,031 cells (bank synthesis)
     - ``h1_hash_eco_source.rst``
   * - R11
     - both
     - GDS from a clean checkout, full sign-off, project checks
     - bank +183, top +0.8, flat -15.1
     - flat -78.5
     - bank +15.6, top +15.0, flat +15.7
     - 0
     - 0
     - 10,354 bank outline, 66,451 top die
     - ``r11_closure.rst``
   * - R12
     - dlc_bank
     - hash ECO, full sign-off
     - +159
     - 0
     - +14.1
     - 4 edges (incremental)
     - 0
     - 5,286
     - ``r12_bank_eco.rst``
   * - R13
     - dlc_top
     - fix stage on the routed top, flat timing, full sign-off
     - top +51.1, flat +35.7
     - 0
     - top +15.0, flat +15.7
     - 0
     - 0
     - 66,451 top die
     - ``r13_fix_stage.rst``
   * - R14
     - all four
     - GDS from a clean checkout, frozen and ECO'd, full sign-off, release runs, project checks on both assemblies
     - bank +183, top +51.1, ECO bank +159, ECO top +51.1, flat +35.7
     - 0
     - bank +15.6, top +15.0, ECO bank +14.1, ECO top +15.0, flat +15.7, ECO flat +14.5
     - 0
     - 0
     - 10,354 bank outline, 66,451 top die
     - ``r14_release.rst``
   * - R15
     - both, frozen and ECO'd
     - release 1.0.1: GDS from a clean checkout, sign-off, release runs, hand-off views and their figures, project checks on both assemblies
     - bank +183, top +51.1 (fourth run), ECO bank +159, ECO top +51.1 (release run), flat +35.7
     - 0
     - bank +15.6, top +15.0, ECO bank +14.1, ECO top +15.0, flat +15.7, ECO flat +14.5
     - 0
     - 0
     - 10,354 bank outline, 66,451 top die
     - ``r15_release.rst``
   * - R16
     - both, frozen and ECO'd
     - release 1.0.1 again: one ``make signoff`` and one ``make release`` on a clean checkout, the tops one after the other, every run passing at its first attempt
     - bank +183, top +51.1, ECO bank +159, ECO top +51.1, flat +35.7
     - 0
     - bank +15.6, top +15.0, ECO bank +14.1, ECO top +15.0, flat +15.7, ECO flat +14.5
     - 0
     - 0
     - 10,354 bank outline, 66,451 top die
     - ``r16_release_repeat.rst``
   * - R17
     - dlc_bank_900, dlc_top_900
     - routed, the 900 MHz grade at 1.111 ns, not signed off
     - bank +26.5, top +2.1, flat +0.1 (the flow's reports and flat check)
     - 0
     - bank +14.9, top +13.6, flat +13.6
     - 0
     - 0
     - 10,354 bank outline, 66,451 top die
     - ``r17_grade_900.rst``
   * - R18
     - dlc_bank_900, dlc_top_900
     - signed off, the 900 MHz grade at 1.111 ns (development build)
     - bank +41.3, top +30.3 (sign-off); flat +21.5 (project's check)
     - 0
     - bank +16.5, top +13.1 (sign-off); flat +12.4
     - 0
     - 0
     - 10,354 bank outline, 66,451 top die
     - ``r18_grade_900_signoff.rst``
   * - R19
     - all six levels, both grades
     - release 1.1 signed off, one clean checkout of commit ec0de2d
     - 800 MHz as R16; 900 MHz bank +41.3, top +30.3, flat +21.5
     - 0
     - 800 MHz as R16; 900 MHz bank +16.5, top +13.1, flat +12.4
     - 0
     - 0
     - as R16 and R18 (same final DEFs)
     - ``r19_release_1_1.rst``
   * - R20
     - dlc_bank_eco in the 800 MHz ECO'd assembly
     - bank port budgets against the four placed contexts, on release 1.0.1's layouts (no build)
     - least margin -301.6, the scan input of ``u_bank_ne`` at 901.6 ps against 600 ps (other setup budgets +96.3 and more)
     -
     - least margin +37.5 (hold budgets at FF)
     -
     -
     -
     - ``r20_800_bank_budgets.rst``
   * - R21
     - dlc_bank_900, dlc_top_900, dlc_top_900_metal
     - release 1.2's development build: the grade with spare islands, signed off with ``--record``, and the metal-only ECO to revision 0x03
     - bank +13.1, top +40.8, flat +32.4; metal top +39.2, flat +33.4
     - 0
     - bank +17.4, top +11.3, flat +11.3; metal top +11.3, flat +11.3
     - 0
     - 0
     - 10,354 bank outline, 66,451 top die
     - ``r21_spares_metal_eco.rst``
   * - R22
     - all seven levels, both grades and the metal level
     - release 1.2 signed off, one clean checkout of commit 26ab721, every level with ``--release``
     - 800 MHz as R16; grade bank +13.1, top +40.8, flat +32.4; metal top +39.2, flat +33.4
     - 0
     - 800 MHz as R16; grade bank +17.4, top +11.3, flat +11.3; metal top +11.3, flat +11.3
     - 0
     - 0
     - as R16 and R21 (same final DEFs)
     - ``r22_release_1_2.rst``
   * - R23
     - every level of both grades, the tops laid out again
     - release 1.3 signed off, one clean checkout (commits be0c2dc and 958469f, one build), every level with ``--release``
     - 800 MHz top +71.4, flat +55.6; grade top +50.0, flat +47.2; banks as R16 and R21
     - 0
     - 800 MHz top +16.8, flat +16.6 (ECO'd +14.5); grade top +13.9, flat +12.9; banks as R16 and R21
     - 0
     - 0
     - 10,354 bank outline, 66,451 top die
     - ``r23_release_1_3.rst``
   * - R24
     - dlc_top, both grades
     - spill rate measurement, 65 cases, 16 seeds, 6,000 cycles
     - 2.0 new regions per cycle in turn: 0 cycles low in 31 of 32 runs with the banks in turn, 916 to 1,063 with the banks as the frames give
     -
     -
     -
     -
     -
     - ``r24_spill_rate.rst``
   * - R25
     - dlc_top, both grades
     - spill rate measurement, 77 cases, 16 seeds, 6,000 cycles
     - one bank's hits in sets of one parity: 0 cycles low at four in four cycles, 901 to 963 at five, 1,756 to 1,803 at six
     -
     -
     -
     -
     -
     - ``r25_spill_parity.rst``

Pictures
--------

Drawn by ``make run-pictures`` and ``make run-picture-eco`` from the routed
databases of run R23 (the bank's pictures are unchanged since R11).

.. image:: img/dlc_bank_final.png
   :width: 300
   :alt: routed frozen bank

.. image:: img/dlc_bank_eco_final.png
   :width: 300
   :alt: routed ECO'd bank

.. image:: img/dlc_top_final.png
   :width: 600
   :alt: routed frozen top

.. image:: img/dlc_top_eco_final.png
   :width: 600
   :alt: routed ECO'd top

The 900 MHz grade's routed levels, drawn by ``make run-picture-900``: the
bank of run R21 (the same file in R23) and the top of run R23:

.. image:: img/dlc_bank_900_r21_final.png
   :width: 300
   :alt: routed dlc_bank_900, runs R21 and R23

.. image:: img/dlc_top_900_r23_final.png
   :width: 600
   :alt: routed dlc_top_900, run R23

R15: release 1.0.1, clean-checkout rebuild, sign-off and release runs
=====================================================================

``make signoff`` ran on a clean checkout of commit 75c9ea6 with an empty
``build/``. The commit holds the bench run ``test=walk`` with the corrected
drain time, the top's revision ECO that lists its own changed cells for the
frozen table, the hand-off figures target and the Releases section of the
README. The build synthesized both levels and the patched copy, took the
frozen bank and top to GDS and made both ECOs in 9 minutes (01:27 to 01:35
UTC). The project's checks on both assemblies then passed by 01:43, and the
bank's and the ECO'd bank's sign-offs passed at 02:04 and 02:08. At that
commit ``make signoff`` ran the frozen pair (bank, then top) and the ECO'd
pair side by side. After this run it runs the two tops one after the other,
and ``make release`` its two runs too (commit 928355d).

The two top-level runs of ``make signoff`` did not finish. ``make release``
was started beside them at 02:20, to save time, and from 02:24 to 02:32 the
machine's out-of-memory killer ended the frozen top's run, the ECO'd top's
run and the ECO'd top's release run, one Python process of the sign-off
command at a time (8 to 10 GB each), while three top-level sign-offs and
their tools ran at once. The ECO'd bank's release run passed. ``make handoff
handoff-figures`` ran after ``make signoff`` had stopped and passed. Then, in
the same checkout and at the same commit, two runs were made again side by
side, from 02:49::

  signoff run signoff/dlc_top.toml
  signoff run signoff/dlc_top_eco.toml --release --out build/release/dlc_top_eco

The out-of-memory killer ended the frozen top's run again at 02:55, and it was
started a third time once the other run had passed its heavy steps::

  signoff run signoff/dlc_top.toml -j 4

The ECO'd top has no plain run in R15. Its release run makes every check of a
plain run, and the release bars on top. The ECO'd top's release run passed
at 03:31.

The frozen top's third run, made with the out-of-memory killer told to pick it
first (``oom_score_adj`` 1000) and with ``-j 4`` to bound its memory, started
at 03:17. It had passed 23 checks and failed none when the machine's runs were
stopped at 04:14, unfinished. A fourth run, in the same checkout and on the
same build, with the command's default cores::

  signoff run signoff/dlc_top.toml

started at 04:33 and passed at 05:07, in 34 minutes. It ran alone on
the machine but for its first 7 minutes, when another checkout's build (of
run R16) ran beside it. This is the frozen top's verdict in R15.

Verdicts
--------

::

  SIGNOFF PASS dlc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS dlc_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS dlc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults   (fourth run)

Release runs, which also compare the figures with ``runs/signoff.csv``::

  SIGNOFF PASS dlc_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS dlc_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

No run recorded figures. Every run's record check compared its figures with
those of R14 in ``runs/signoff.csv`` and passed.

Figures
-------

=====================================  ==========  ==========  ==============  ==============
Figure                                 dlc_bank    dlc_top     dlc_bank_eco    dlc_top_eco
=====================================  ==========  ==========  ==============  ==============
synthesized cells                      24,384      35,601      23,925          35,935
setup slack at SS (ps)                 +183.1      +51.1       +158.9          +51.1
hold slack at FF (ps)                  +15.6       +15.0       +14.1           +15.0
outline or die (um2)                   10,354      66,451      10,354          66,451
utilization (%)                        53.8        80.9        53.3            80.9
static IR drop (% of 0.7 V)            0.82        1.48        0.82            1.48
power on the workload (mW)             37.07       191.87      37.06           191.82
lines and branches covered (%)         99.4, 98.8  99.6, 99.1  99.4, 98.8      99.6, 99.0
mutants caught, of 30 and of 20        28, 20      29, 18      28, 20          29, 18
=====================================  ==========  ==========  ==============  ==============

The frozen top's figures are from its fourth run, the ECO'd top's from its
release run. Timing, area, drop and power equal R14's at every level.

Every layout is the one of run R14: the ECO'd top's picture drawn from this
run by ``make run-picture-eco`` is byte for byte the committed one, and the
flat timing and clock figures below equal R14's.

The ECO'd top's frozen check read the except list that its ECO stage wrote::

  [frozen]
  except = ["_38219_", "_38255_", "u_regs.u_revision_bit_0.g_cell.u_tie", "u_regs.u_revision_bit_1.g_cell.u_tie"]

Its figures: ``cells_added=0 cells_removed=0 cells_resized=2 cells_moved=0
nets_rerouted=2``. The ECO'd bank's frozen check counts 636 cells added, 1,119
removed and 1,931 nets rerouted, as in R14.

Region walk under spills
------------------------

The first version of ``test=walk`` failed on the unchanged design, 2,576 list
cycles against a drain time of 2,416, because the drain time had no term for
the region walk. The Interface, section Drain time, now has one (review row
F1). In this run ``test=walk`` passed in every bench check. Its drain lines in
the ECO'd top's bench check (release run)::

  [walk] cycle 4298: round 0 drained in 2580 cycles with list_ready high (2580 in all), bound 9568, S 1114 (20 held), walk 7168
  [walk] cycle 8218: round 1 drained in 2641 cycles with list_ready high (2641 in all), bound 10004, S 1166 (20 held), walk 7168
  [walk] cycle 10506: round 2 drained in 1099 cycles with list_ready high (1099 in all), bound 1884, S 0 (0 held), walk 224

In the ECO'd top's release run the mutant check drew the walk's wait count
inverted as its mutant 27 (``dlc_bitmap.sv:476: 'walk_want && !walk_go'
inverted``, mutant 28 of the frozen top's draw), and ``test=walk`` caught it::

  [walk] cycle 16716: round 0 drained in 14998 cycles with list_ready high (14998 in all), bound 10090, S 7078 (20 held), walk 7168
  ERROR cycle 16716 (20895000): round 0: end-of-round word 14998 list_ready cycles after completion, over the bound of 10090

Mutants
-------

The bank and the ECO'd bank caught 28 of 30 and 20 of 20, with the same two
survivors as in R14. The ECO'd top's release run caught 29 of 30 and 18 of 20;
it proved one mutant of the first draw and two of the control draw
equivalent, and set aside one on a clock gate's test pin. Its survivors are
its mutant 5 (``dlc_set_table.sv`` line 121, ``init_done`` stuck at 1 in the odd
drain's grant, mutant 6 of the frozen draw), 103 and 104, all three explained in
``tb/README.rst``. Its draw numbers the mutants of the patched sources, so
numbers can differ from the frozen top's by one. The frozen top's fourth run
caught 29 of 30 and 18 of 20, with survivors 6, 103 and 104. It caught
mutant 28, the walk's wait count inverted, by ``test=walk``::

  ERROR cycle 16710 (20888000): round 0: end-of-round word 14992 list_ready cycles after completion, over the bound of 10090

A run of ``make ci`` on commit 75c9ea6 had caught the same figures in the
frozen top's draw, mutant 28 by ``test=walk`` too.

Project checks
--------------

From ``make signoff`` (``build/checks`` and ``build/checks_eco``):

================================  ==========================  ==========================
Check                             frozen                      ECO'd
================================  ==========================  ==========================
flat setup at SS, func            +35.7 ps                    +35.7 ps
flat setup at SS, shift           +876.3 ps                   +876.3 ps
flat hold at FF                   +15.7 ps                    +14.5 ps
clock insertion at SS, clk        431.8 ps                    431.8 ps
skew over both levels at SS       31.7 ps                     31.7 ps
clock insertion at FF, clk        255.2 ps                    255.5 ps
skew at FF                        29.1 ps                     29.4 ps
bank alone, insertion and skew    222.1 ps, 8.9 ps            222.8 ps, 8.9 ps
scan shift                        8 bank and 40 top chains    8 bank and 40 top chains
reset, RTL and netlists           PASS (ID 0x444C4301)        PASS (ID 0x444C4302)
targets                           PASS                        PASS
================================  ==========================  ==========================

Hand-off figures
----------------

``make handoff-figures`` measured the ECO'd design's hand-off views
(``build/handoff/figures_eco``), and the integration notes give its figures.
From its logs::

  bank clock pins: slow, flat design 23796 sinks, mean 381.8 ps
  bank clock pins: slow, bank alone 4132 sinks, mean 199.6 ps from its pin
  bank clock pins: slow u_bank_sw: sinks mean 379.3 ps, pin 179.7 ps
  bank clock pins: slow u_bank_ne: sinks mean 388.0 ps, pin 188.4 ps
  lef: dlc_bank outline 105.354 x 98.28 um, 10354 um2
  lef: 271 signal pins, 153 on M4, 118 on M6
  lef: pin clk on M6 at 71.25 um, edge x 105.285-105.354 um

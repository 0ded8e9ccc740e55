R16: release 1.0.1 built and signed off again, by one ``make signoff`` and one ``make release``
===============================================================================================

Run R15 built release 1.0.1 (commit 75c9ea6), but its top-level sign-offs ran
side by side and the out-of-memory killer ended several of them, so that each
top was signed off by a run made again by hand. Since commit 928355d, ``make
signoff`` runs the two tops one after the other and ``make release`` its two
runs too. No run had tried that order. R16 does, on a clean checkout of commit
b30bd87, whose design, constraint, flow, bench and configuration files are
those of 75c9ea6: it changes only the Makefile's run order, documents and run
records.

With an empty ``build/``, in this order::

  make -j 2 final-bank abstract-bank final-top eco-bank eco-synth-top eco-top
  make signoff
  make release

The first command is the list of ``make signoff``'s own prerequisites. It
ran from 04:34 to 04:41 UTC, beside R15's last run of the frozen top, with
the out-of-memory killer told to pick it first. ``make signoff`` then found
every stage up to date and ran from 05:07 to 06:40 with nothing beside it:
the project's checks on both assemblies passed by 05:13, the bank's and the
ECO'd bank's sign-offs (side by side) by 05:32, the frozen top's at 06:07 and
the ECO'd top's at 06:40. ``make release`` ran from 06:41 to 07:33: the ECO'd bank's release run
passed at 06:56, the ECO'd top's at 07:32.

Every run passed at its first attempt, and no process was ended.

Same build as R15
-----------------

The final DEFs of the bank, the top, the ECO'd bank and the ECO'd top, the
ECO'd top's except list and the top's final netlist are byte for byte R15's.
The GDS files differ only in the dates of their library and structure
records. Every sign-off figure below equals R15's.

Verdicts
--------

From ``make signoff``::

  SIGNOFF PASS dlc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS dlc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS dlc_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS dlc_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

From ``make release``, whose runs also compare the figures with
``runs/signoff.csv``::

  SIGNOFF PASS dlc_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS dlc_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

No run recorded figures.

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

All from the runs of ``make signoff``; the release runs gave the same
figures. The ECO'd top's plain run, which R15
lacked, passed its frozen check with ``cells_added=0 cells_removed=0
cells_resized=2 cells_moved=0 nets_rerouted=2``, reading the except list
that its ECO stage wrote.

Mutants
-------

The same draws as in R15, with the same survivors: 1 and 18 in both banks,
6 (5 in the ECO'd top's numbering), 103 and 104 at both tops. Mutant 28, the
region walk's wait count inverted, was caught by ``test=walk`` at the frozen
top::

  ERROR cycle 16710 (20888000): round 0: end-of-round word 14992 list_ready cycles after completion, over the bound of 10090

and, as its mutant 27, at the ECO'd top.

Project checks
--------------

From ``make signoff`` (``build/checks`` and ``build/checks_eco``), equal to
R15's:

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

Pictures
--------

After the release runs, ``make run-pictures`` and ``make run-picture-eco``
drew all six layout pictures from this build, and each is byte for byte the
committed one in ``img/``:

.. image:: img/dlc_top_eco_final.png
   :width: 600
   :alt: routed ECO'd top, drawn again from run R16

Not run in R16: ``make handoff handoff-figures``, whose inputs are R15's byte
for byte.

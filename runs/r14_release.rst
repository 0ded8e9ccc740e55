R14: clean-checkout rebuild and sign-off of the frozen and the ECO'd design
===========================================================================

``make signoff SIGNOFF_ARGS=--record SIGNOFF_ECO_ARGS=--release`` ran on a
clean checkout of commit bc209a4 with an empty ``build/``. It synthesized both
levels and the hash ECO's patched copy, took the frozen bank and top to GDS
(the top through its new fix stage, run R13), made the bank's and the top's
ECO on those databases, ran the sign-off command on the bank and the top, and
the project's checks on the frozen and on the ECO'd assembly alongside. The
build, the two frozen sign-offs and both sets of checks took 33 minutes.

The two ECO'd levels' runs stopped at once, since the sign-off command takes
no ``--record`` in a release run::

  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``make signoff`` no longer passes release arguments, and ``make release``
gives the release runs apart (commit 89a0725). In the meantime the first
sign-off of the ECO'd top on the R13 build had failed its frozen check,
since its except list matched no change, and its table now keeps the netlist
too (commit 9ea43f2). The same checkout was moved to 9ea43f2, which changed
only that table, documents and pictures, and the ECO'd levels were signed
off there by hand, in this order::

  signoff run signoff/dlc_bank_eco.toml --record
  signoff run signoff/dlc_top_eco.toml --record
  signoff run signoff/dlc_bank_eco.toml --release
  signoff run signoff/dlc_top_eco.toml --release

Verdicts
--------

::

  SIGNOFF PASS dlc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS dlc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS dlc_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS dlc_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Release runs, which also compare the figures with the ones just recorded::

  SIGNOFF PASS dlc_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS dlc_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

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
mutants caught, of 30 and of 20        28, 20      28, 18      28, 20          28, 18
=====================================  ==========  ==========  ==============  ==============

The ECO'd bank's frozen check counts 636 cells added, 1,119 removed and 1,931
nets rerouted against the frozen bank; the ECO'd top's counts none added or
removed and 2 nets rerouted. The ECO'd top's layout is the frozen top's but
for the two remade tie cells, so its timing, power and drop equal the frozen
top's within rounding. Its synthesized netlist, the reference of its
equivalence checks, has 334 cells more than the frozen top's although the
patched top differs only in the ID revision. Both ran the same script with
the same settings and 27 source files, and their estimated worst slack
differs too (+9.4 and +0.2 ps in ``synth_counts.txt``), so the mapping took
another course on the changed constant; the cause was not traced further.

Project checks
--------------

Both assemblies, frozen (``build/checks``) and ECO'd (``build/checks_eco``,
the ECO'd bank in all four places, with the ECO'd top):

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

From ``build/checks_eco/flat/func_slow.log``::

  flat: dlc_top func slow: setup WNS 35.7 ps TNS 0.0 ps, hold WNS 37.1 ps TNS 0.0 ps
  flat: PASS

and ``build/checks_eco/clock/dlc_top_slow.log``::

  clock: clk at slow: 23796 sinks, insertion 431.8 ps (late), skew 31.7 ps (mid-point), late spread 34.1 ps
  clock: PASS

The worst flat setup path of both assemblies lies inside the top
(``u_bitmap.absorb_region[13]``), so the ECO, which changes only the banks'
hash cones and two tie cells, leaves it as it was. Flat hold lost 1.2 ps with
the ECO'd banks.

Pictures
--------

.. image:: img/dlc_top_final.png
   :width: 600
   :alt: routed frozen top

.. image:: img/dlc_top_eco_final.png
   :width: 600
   :alt: routed ECO'd top

The bank's pictures (``img/dlc_bank_final.png``, ``img/dlc_bank_eco_final.png``)
did not change with this run.

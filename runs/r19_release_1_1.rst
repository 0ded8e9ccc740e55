R19: release 1.1, both grades built and signed off on one clean checkout
========================================================================

Release 1.1 is commit ec0de2d: the 800 MHz grade as released in 1.0.1, and
the 900 MHz grade of run R18. R19 built it on a clean checkout of that
commit with an empty ``build/``, and ran, in that checkout::

  make -j 2 final-bank abstract-bank final-top eco-bank eco-synth-top eco-top grade
  make check-800-defs
  make signoff
  make signoff-900
  make release

Times are UTC, from 24 to 25 December.

* The build ran from 18:03 to 18:11, and ``make check-800-defs`` passed at
  18:12: the four final DEFs of the 800 MHz grade equal release 1.0.1's (the
  sums of run R16 in ``runs/r16_final_defs.sha256``).
* A first attempt at the sign-off, from 18:12, ran ``make signoff``, the
  grade bank's sign-off and ``make checks-900`` side by side in this
  checkout, while a CI run of another checkout ran too. The machine's
  out-of-memory killer ended three Python processes of the sign-off command,
  and several of its OpenROAD sessions ran past their time-outs. ``make
  checks-900`` passed at 19:08. The unfinished runs were ended at 19:25, and
  none of their verdicts is used below.
* ``make signoff`` then ran alone from 19:25 to 21:01. It found every stage
  up to date and built nothing.
* ``make signoff-900`` ran alone from 21:29 to 22:43: it checked the 800 MHz
  DEFs again, ran the project's checks on the grade's assembly beside the
  grade bank's sign-off, and then the grade top's sign-off.
* ``make release`` ran alone from 22:48 to 00:42: four release runs
  one after the other, the ECO'd bank's passing at 23:02, the ECO'd top's at
  23:35, the grade bank's at 23:48 and the grade top's at 00:42.

Every run after the first attempt passed at its first try, and no process of
them was ended.

Verdicts
--------

From ``make signoff`` (800 MHz grade)::

  SIGNOFF PASS dlc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS dlc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS dlc_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS dlc_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

From ``make signoff-900`` (900 MHz grade)::

  SIGNOFF PASS dlc_bank_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS dlc_top_900: 30 passed; not applicable: frozen, antenna, rebuilt, faults

From ``make release``, whose runs also hold the figures against
``runs/signoff.csv``::

  SIGNOFF PASS dlc_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS dlc_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS dlc_bank_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS dlc_top_900: 30 passed; not applicable: frozen, antenna, rebuilt, faults

No run recorded figures. The grade's levels count one check more than in
R18, ``record``, which then had no row of theirs in ``runs/signoff.csv`` to
compare with, and now passes against the rows that R18 recorded.

Same layouts as before
----------------------

* 800 MHz: ``make check-800-defs`` printed, at 18:12 and again at the start
  of ``make signoff-900``::

    build/dlc_bank/final.def: OK
    build/dlc_top/final.def: OK
    build/dlc_bank_eco/final.def: OK
    build/dlc_top_eco/final.def: OK
    800 MHz grade: the four final DEFs equal release 1.0.1's (run R16)

  Every sign-off figure of the four levels equals R16's (table below), and
  their ``record`` checks passed against their rows in
  ``runs/signoff.csv``.
* 900 MHz: the grade's final DEFs and final netlists are byte for byte those
  of R18's development build (SHA-256 compared), and every figure below
  equals R18's. ``make run-picture-900`` drew both pictures in
  ``img/`` again from this build, byte for byte the committed files.
* Drop-in: during the release runs, the command of ``make check-dropin``
  (``scripts/check_dropin.py`` on the two grades' bank abstracts and top
  DEFs) ran in this build, by hand rather than through make, so that no
  stage could be remade under the running sign-off::

    dropin: bank abstract: outline 105.354 x 98.28 um, 273 pins compared
    dropin: bank abstract: 0 differences
    dropin: top layout: die (0 0) (302724 219510) at 1000 units a micron, 493 pins and 4 dlc_bank, 6 fakeram_256x64 compared
    dropin: top layout: 0 differences
    dropin: PASS

Figures
-------

From the sign-off command's runs of ``make signoff`` and ``make
signoff-900``; the release runs gave the same figures (``record`` passed in
each).

=====================================  ==========  ==========  ==============  ==============  ============  ============
Figure                                 dlc_bank    dlc_top     dlc_bank_eco    dlc_top_eco     dlc_bank_900  dlc_top_900
=====================================  ==========  ==========  ==============  ==============  ============  ============
period (ns)                            1.25        1.25        1.25            1.25            1.111         1.111
synthesized cells                      24,384      35,601      23,925          35,935          23,926        35,794
setup slack at SS (ps)                 +183.1      +51.1       +158.9          +51.1           +41.3         +30.3
hold slack at FF (ps)                  +15.6       +15.0       +14.1           +15.0           +16.5         +13.1
outline or die (um2)                   10,354      66,451      10,354          66,451          10,354        66,451
static IR drop, VDD (% of 0.7 V)       0.82        1.48        0.82            1.48            0.92          1.65
static IR drop, VSS (% of 0.7 V)       0.78        1.38        0.78            1.38            0.875         1.55
power on the workload (mW)             37.07       191.87      37.06           191.82          41.57         214.88
lines and branches covered (%)         99.4, 98.8  99.6, 99.1  99.4, 98.8      99.6, 99.0      99.4, 98.8    99.6, 99.1
mutants caught, of 30 and of 20        28, 20      29, 18      28, 20          29, 18          28, 20        29, 18
=====================================  ==========  ==========  ==============  ==============  ============  ============

Worst paths of the grade (``build/signoff/LEVEL/report.json``, slack and drop
checks)::

  dlc_bank_900 setup/func/SS  0.041291 ns (at least 0), scan_in[1] to u_set_table.spill_entry[7][22]$_DFFE_PP_/SI
  dlc_bank_900 hold/func/FF   0.016457 ns (at least 0), rec_key[134] to u_bank_in.in_key[3][20]$_DFF_P_/D
  dlc_bank_900 drop/VDD       0.92086 % (at most 1), 6.45 mV at u_set_table.u_odd.u_ram_low.u_macro (6.34, 31.44)
  dlc_bank_900 drop/VSS       0.875 % (at most 1), 6.12 mV at u_set_table.u_odd.u_ram_low.u_macro (6.34, 31.056)
  dlc_top_900  setup/func/SS  0.03034 ns (at least 0), list_ready to u_list_out.state[0]$_SDFFE_PP0P_/D
  dlc_top_900  hold/func/FF   0.01314 ns (at least 0), u_bitmap.walk_running$_SDFFE_PP0P_/QN to u_regs.staging_cut[127]$_SDFFE_PP0P_/SI
  dlc_top_900  drop/VDD       1.6546 % (at most 2), 11.6 mV at u_bank_se (244.047, 53.829)
  dlc_top_900  drop/VSS       1.55 % (at most 2), 10.8 mV at u_bank_nw (58.677, 162.693)
  dlc_top_900  levels         build/signoff/dlc_bank_900/report.json says PASS

The mutants that survive are those of R16: 1 and 18 in each bank, 6, 103
and 104 at the frozen top, and the same three, numbered 5, 103 and 104, at
the ECO'd and the grade's tops.

Project checks
--------------

From ``make signoff`` (``build/checks`` and ``build/checks_eco``) and
``make signoff-900`` (``build/checks_900``):

================================  ======================  ======================  ======================
Check                             frozen, 800 MHz         ECO'd, 800 MHz          900 MHz grade
================================  ======================  ======================  ======================
flat setup at SS, func            +35.7 ps                +35.7 ps                +21.5 ps
flat setup at SS, shift           +876.3 ps               +876.3 ps               +680.9 ps
flat hold at FF                   +15.7 ps                +14.5 ps                +12.4 ps
clock insertion at SS, clk        431.8 ps                431.8 ps                456.2 ps
skew over both levels at SS       31.7 ps                 31.7 ps                 18.0 ps
clock insertion at FF, clk        255.2 ps                255.5 ps                265.2 ps
skew at FF                        29.1 ps                 29.4 ps                 19.0 ps
scan shift                        8 bank, 40 top chains   8 bank, 40 top chains   8 bank, 40 top chains
reset, RTL and netlists           PASS (ID 0x444C4301)    PASS (ID 0x444C4302)    PASS (ID 0x444C4302)
targets                           PASS                    PASS                    PASS
bank budgets against contexts     not part of the grade   not part of the grade   PASS
================================  ======================  ======================  ======================

The grade's flat paths: setup at SS +21.5 ps from ``list_ready`` to
``u_list_out.state[0]``; hold at FF +12.4 ps from ``u_bitmap.walk_running``
to ``u_regs.staging_cut[127]/SI``. Its targets: bank utilization 53.2%
(52% within two points); SLVT 5.4% of the bank's cells, 4.6% of the top's
and 5.1% over both levels (at most 35%). Its bank budgets against the four
placed contexts: least margin 0.7 ps, the north-west bank's latest scan
input at 799.3 ps against 800 ps, whose crossing has 75.9 ps of flat setup
slack.

Pictures
--------

.. image:: img/dlc_top_900_r18_final.png
   :width: 600
   :alt: routed dlc_top_900, drawn again from run R19 and equal to R18's

Not run in R19: ``make handoff handoff-figures``. The grade's hand-off views
and the integration notes' figures come from R18's development build, whose
final DEFs and netlists this build repeats byte for byte; the views were not
written again from this build.

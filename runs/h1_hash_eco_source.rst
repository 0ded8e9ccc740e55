H1: hash ECO on the patched sources
===================================

The hash ECO's patch was applied to a copy of the frozen sources with
``make eco-src``, and the sign-off command ran its source checks on the copy
(``signoff/dlc_bank_eco.toml`` and ``signoff/dlc_top_eco.toml``, groups lock,
design, bench and, at the bank, mutants). Lock, design and bench passed at
both levels at the first run. The mutant check passed its bars, but one
control mutant survived that the frozen RTL's run had caught::

  note: survivor 95 (control): .../eco/src/rtl/bank/dlc_set_table.sv:186: 'even_spill && (even_decision_slot == odd_decision_slot)' inverted, in the logic of u_set_table.odd_repeat

Diagnosis
---------

On the frozen RTL only ``test=random`` caught this mutant, with a page that
was in no run word and under no region word. With the mutant, an odd-set spill
is compared with the even pipeline's region whenever the even pipeline does not
spill too, so a spill is dropped as a repeat when the even pipeline looks up a
page of the same 2 MB region in the same cycle. The random traffic met that
case by chance under the first mix and not under the new one.

Fix and result
--------------

The spill run now sends, in each bank, a page that meets a full odd set in the
same cycle as an even-set page of the same region, and requires the region
word. With the mutant planted by hand, ``test=spill`` fails on both the frozen
and the patched RTL. The design was not changed.

=============================  ===============  ===============
Figure                         Before           After
=============================  ===============  ===============
bank survivors, patched RTL    1, 18, 29, 90,   1, 18, 29, 90
                               95
bank survivors, frozen RTL     1, 18, 29, 90    1, 18, 29, 90
bench runs passed, bank ECO    11 of 11         11 of 11
bench runs passed, top ECO     11 of 11         11 of 11
=============================  ===============  ===============

Synthesis of the patched bank with the frozen script gave 24,031 cells against
23,993 for the frozen bank, and 376 XOR and XNOR cells in the four mix
instances against 291. The layout ECO, equivalence, gate-level simulation and
every layout check of the ECO'd levels have not been run.

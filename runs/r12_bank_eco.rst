R12: hash ECO of the routed bank
================================

The patched bank was synthesized with ``make eco-synth-bank``, and ``make
eco-bank`` replaced the ten hash and inverse-hash cones of the frozen routed
bank inside their two fences. The ECO ran on two frozen builds. The first was
rebuilt from the sources as merged before this run (``make final-bank
abstract-bank THREADS=4 ROUTE_THREADS=8``, outline 105.73 x 98.82 um). The
second was rebuilt in the same way after the bank's core was sized with 6%
placement growth (outline 105.35 x 98.28 um, 10,354 um2), and its figures are
the ones below unless a line names the first. The ECO'd netlist was proved
against the patched RTL with the ECO'd bank's equivalence target (now also
``make equiv-bank-eco``), and the whole sign-off
ran into ``build/signoff_bank_eco``.

Cause
-----

The first ECO'd bank differed from the patched RTL. The checker's first
difference was::

  Found difference for PO: spill_region[10] (index 0)
  Verdict: NOT-EQUIVALENT (exit 1)

The stage describes each net that frozen cells read from the old cones as an
XOR sum of the cones' input nets, and names it after the output bit of the
frozen module with the same sum, or its complement. Repair on the frozen bank
had put inverters on some input nets and moved the inversion through the
cones' XOR cells, so 15 input nets of the routed bank carry the complement of
their synthesized namesakes. These are ``set_index[7:1]`` of the two table
pipes' inverse hash (11 bits) and the drain's ``set_index[0]``, which its four
inverse-hash instances share. For example, ``_12718_`` (``set_index[2]`` of
``u_set_table.u_even.u_unhash``) is an inverter on the register's ``QN`` in
the synthesized netlist, but in the routed bank ``rebuffer704`` sits between
the two, so the net carries the register's ``QN`` itself.

An inverted input only flips the constant of an XOR sum, so the match took it
for an inverted output and still named every net. That is exact for the frozen
mix, and the self-test, which rebuilt the frozen mix, passed. The new mix
spreads the same input to other output bits, so those bits came out inverted.
From the drain's ``set_index[0]`` these are ``key[2]``, ``key[3]``,
``key[10]``, ``key[12]``, ``key[19]``, ``key[26]`` and ``key[35]`` of each
drain instance. A random co-simulation of the routed netlists, outside the
repository, located them.

The first build showed a second fault. Repair had given the odd table pipe's
cone its own tie-high cells, and the match evaluated the Liberty function
``"1"`` as true in the first of 64 simulated lanes alone. Three nets then
matched no output bit, and the stage stopped. On the second build, repair had
also removed four input nets of the set-index mix together with every cone pin
on them, so the stage found them neither by name nor by pin.

Fix
---

The match now evaluates every input net of the routed bank and its namesake in
the synthesized netlist on the same random register, SRAM and port values, and
stops on a net that is neither the namesake nor its complement. A corrupted
cones file (``tag[5]`` of the odd pipe on ``_12678_``) was seen to stop it.
The stage puts an inverter in front of each complemented input, and the match
reads the frozen module through the same inverters, so the output polarities
it finds hold for the new mix too. A tie-high cell now drives all lanes. An
input bit without a namesake or pin is looked for by its values among the nets
that the old cones read. The four on the second build are ``key[1:0]``
feed-throughs to ``tag[1:0]`` whose buffers repair had removed, so no cone net
carries them. Their new buffers drive nothing that is read and are left out.

On the first build, fresh placement of the cones with synthesis's own sizes
left 7.5 ps of setup. The worst path ran from ``u_bank_in.in_valid[1]``
through the new ``u_bank_in.g_hash[3].u_set_hash`` cone, 158 ps in one
``FAx1``. The stage now repairs setup with a 100 ps margin while every other
cell, and every net whose pins did not change, is held. No frozen cell was
resized, and the first build then came to +83.3 ps.

Results
-------

==========================================  ==================  ==================
Figure                                      Frozen bank         ECO'd bank
==========================================  ==================  ==================
Setup slack, slow, functional mode          +164.9 ps           +135.5 ps
Hold slack, fast, functional mode           +14.3 ps            +14.4 ps
Hold slack, slow, functional mode           +51.4 ps            +51.5 ps
Equivalence with the patched RTL            not equal (first)   equal
LEF                                         frozen              identical
==========================================  ==================  ==================

The slacks are the flow's final reports. The stage's own estimates were -6.9
ps after placement and +149.4 ps after setup repair and routing. The worst
path still runs from ``u_bank_in.in_valid[2]`` through the new
``u_bank_in.g_hash[3].u_set_hash`` cone, now to ``u_bank_in.lane_tag[94]``.

========================================  ============  ==========
ECO item                                  ``set_hash``  ``unhash``
========================================  ============  ==========
Cells removed (old cones and repair)      430           647
New cells from spares                     48            40
New cells on free sites                   299           337
Synthesized cells left out, unread        8             22
Input inverters                           0             9
Input nets found from the cones' pins     6             5
========================================  ============  ==========

The 9 complemented inputs are the drain's shared ``set_index[0]`` and
``set_index`` bits 3, 5 and 7 of the even table pipe and 1 and 2 of the odd
one. A further 42 repair cells were removed because they drove nothing after
the change, or hung only on an old cone's output. That gives 1,119 cells
removed, 636 added and 88 taken from spares, with 78 spares left and no repair
buffer needed for hold. The stage rerouted 1,376 nets. Incremental global
routing left 4 gcell edges 4 tracks over their adjusted capacity, all with
free tracks, and the detailed router went from 189 violations in its first
pass to none, with no antenna violations. The design area is 5,286 um2,
against 5,337 um2 frozen.

``signoff/dlc_bank_eco.toml`` now has its ``[frozen]`` table. It keeps the
ports, pins, pin order, outline and placement of the frozen routed bank, and
excepts the old cones by instance name and the 235 repair cells removed with
them by cell name (199 inside the fences, 36 outside). Those names belong to
this frozen build. A rebuilt frozen bank needs the list again, from the frozen
check's failure. The check does not count fillers, so the fences' fillers are
not listed.

Liberty
-------

``scripts/liberty_arcs.py`` compared the frozen and ECO'd views. At the slow
corner 22 of 558 arcs changed:

==========================================  ==================================
Arc                                         Change
==========================================  ==================================
``clk`` minimum period                      +29.45 ps
``clk`` min and max clock tree path         +0.00 to +0.21 ps
``clk`` min pulse width                     -0.03 to +0.17 ps
``drain_key[36]``, two arcs                 transition -0.13 to +0.01 ps
``drain_key[19]``, ``drain_key[21]``,       transition -0.01 to +0.07 ps, and
``drain_key[25]``, ``drain_key[8]``,        one fall table of ``drain_key[21]``
``drain_key[17]``, ``drain_key[35]``,       of 7 then 6 points
``spill_region[9]``, ``spill_region[27]``,
``scan_out[5]``, 14 arcs
==========================================  ==================================

The fast view changed 22 arcs (minimum period -0.94 ps) and the typical view
19 (+1.88 ps), both in the same pins. The largest is the typical view's
``drain_key[36]`` rise transition, 6.56 ps shorter at one point of its table.
No delay arc of a data pin changed.

Sign-off
--------

The full run (``signoff run signoff/dlc_bank_eco.toml --record --out
build/signoff_bank_eco``) took 14 minutes and wrote the ECO'd bank's figures
to ``runs/signoff.csv``::

  PASS  frozen       6 of 6 items passed
        note: placement: frozen.except allows 1119 changes
  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  goals        1 of 1 items passed
  setup_slack_ns=0.15893 hold_slack_ns=0.014142 die_area_um2=10354
  SIGNOFF PASS dlc_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check counted 636 cells added, 1,119 removed, none resized or moved,
and 1,931 nets rerouted. Its equivalence and RTL checks compare with
``scan_en`` low, and the mutant check kept its two known survivors
(``dlc_table_pipe.sv`` lines 210 and 218). A run on the first build, before
its frozen names were complete and before the outline change, failed the
frozen, goals (10,448 um2 against 10,400) and record checks.

Not checked here: the top was not rebuilt on the ECO'd bank, and its
sign-off was not run. The separate ``--only equiv,rtl`` run
(``build/so_eco_eq``) passed on both builds. ``designs/dlc_top_eco.json`` still lacks
``dlc_check_guard.sv`` and ``dlc_tie_cell.sv``, which the bank's ECO design
gained in this run.

The picture of the ECO'd bank as routed is drawn by ``make run-picture-eco``.

.. image:: img/dlc_bank_eco_final.png
   :alt: ECO'd bank as routed

Hash ECO
========

The set-index hash ECO replaces the rotations of the bank's mix and its
inverse and raises the ``ID`` revision from 0x01 to 0x02 (Plan, section Hash
ECO). The frozen sources are never edited for it. Every source change is in
``hash_eco.patch``, a unified diff against the frozen files, and ``make``
applies it to a copy in ``build/eco/src``.

==============================  ==================================================
File                            Change
==============================  ==================================================
``rtl/bank/dlc_set_hash.sv``    rotations of the mix
``rtl/bank/dlc_unhash.sv``      rotations of the inverse
``rtl/top/dlc_regs.sv``         ``ID`` revision 0x02
``model/dlc_model.py``          mix, inverse, ``ID`` value and the hash examples
``tb/dlc_tb_pkg.sv``            mix, inverse, ``ID`` value and the hash examples
==============================  ==================================================

The directed cases and hash vectors in ``tests/cases`` are generated files, so
they are not in the patch. ``make`` runs the generator of the patched copy,
which reads the patched model, and writes them again in the copy.

Targets
-------

==========================  ======================================================================
Target                      Result
==========================  ======================================================================
``make eco-src``            ``build/eco/src``: copies of ``rtl``, ``tb``, ``model``, ``tests``,
                            ``sdc`` and ``macros``, patched, with the cases regenerated. It
                            fails if the patch does not apply without fuzz.
``make eco-check-patch``    a dry run of the patch on the frozen sources
``make eco-model-test``     the patched model's self-tests, the cases checked against their
                            generator and replayed, and the hash of the example frames
``make eco-synth-bank``     ``build/dlc_bank_eco/synth.v``, the patched bank, with the frozen
                            synthesis script and constraints
``make eco-synth-top``      ``build/dlc_top_eco/synth.v``, the patched top, the banks as black
                            boxes
``make eco-bench``          every bench run of ``designs/dlc_top_eco.json`` in the simulator,
                            logs in ``build/eco/bench/eco``
==========================  ======================================================================

``ECO_BENCH_ONLY=regs`` narrows ``eco-bench`` to the runs whose plusargs
contain the text, and ``eco-bench-frozen`` runs the same on the frozen design.

The layout ECO starts from the frozen bank's routed database and takes
``build/dlc_bank_eco/synth.v`` as the netlist of the new mix. Its results are
expected in ``build/dlc_bank_eco`` and ``build/dlc_top_eco`` under the frozen
flow's names (``final.def``, ``final.gds``, ``dlc_bank.lef`` and
``dlc_bank_slow.lib``, ``dlc_bank_fast.lib``, ``dlc_bank_typical.lib``).

Sign-off
--------

``signoff/dlc_bank_eco.toml`` and ``signoff/dlc_top_eco.toml`` include the
frozen levels' locked limits and read the patched copy through
``designs/dlc_bank_eco.json`` and ``designs/dlc_top_eco.json``. Each bench run
there gets ``+cases=build/eco/src/tests/cases/``, so the bench reads the
regenerated cases. Run ``make eco-src`` first::

   make eco-src
   signoff run signoff/dlc_bank_eco.toml --only lock,design,bench --out build/so_eco_b

The ``[frozen]`` table of each configuration names the frozen routed database
that the ECO starts from, what must not change, and the cells that may. At the
bank these are the old cones of the two fences and the repair cells on their
nets, named as the frozen build names them. At the top the ECO stage writes the
list itself, into ``build/dlc_top_eco/frozen_except.toml``, which the
configuration includes: the two tie cells that it makes again, by their own
names, and the cells that read their nets, found by connectivity. The nets stay
as they are, but each tie master has its own output pin name, so every reader's
input is driven by another pin, and the frozen netlist comparison counts the
reader as changed. Because the readers are found in the database, a new
synthesis of the top, which renames its gates, needs no change to the table.
``eco_cells.rpt`` lists every changed cell and each reader with its pin. ``make
eco-bank`` and ``make eco-top`` build both levels, ``make signoff`` signs them
off after the frozen ones, and ``make release`` gives their release runs
without the plain ones.

Changing the patch
------------------

Edit the files in a copy of the frozen sources and write the diff again from
the repository root, with paths that start ``a/`` and ``b/``, for example::

   diff -u a/rtl/bank/dlc_set_hash.sv b/rtl/bank/dlc_set_hash.sv >> eco/hash_eco.patch

A change to a frozen file that the patch touches can stop it from applying.
``make eco-check-patch`` shows this at once.

Revision 0x03
=============

Revision 0x03 is the 900 MHz grade's top. It adds ``FLAGS`` bit 6, which a
page record of a disabled source sets, and raises the ``ID`` revision to 0x03
(Interface, sections Tagging and Register map). Its sources start from the
grade's base in ``build/grade/src``, the ECO'd sources with
``grade_hooks.patch``, which keeps the nets that a metal-only change reads
under their names. ``make metal-src`` copies them into ``build/metal/src``,
applies ``flag_eco.patch`` and then ``flag_bench.patch``, both without fuzz,
and generates the directed cases again from the patched model. The grade's
top is synthesized from that copy, and its design file
(``designs/dlc_top_900.json``) reads the copy's sources and cases. The
grade's bank is synthesized from ``build/grade/src``, since the change lies
in the top alone.

===================================  ===================================================
File                                 Change
===================================  ===================================================
``rtl/top/dlc_round_tag.sv``         new output ``e1_disabled``, the OR over the lanes
                                     of a page record whose source is disabled,
                                     registered at E1 beside ``e1_late``
``rtl/top/dlc_top.sv``               ``e1_disabled`` from the tagger to the registers
``rtl/top/dlc_regs.sv``              ``flags`` seven bits wide, bit 6 set by
                                     ``e1_disabled``, the clear from
                                     ``access_wdata[6:0]``, ``FLAGS`` read with bit 6,
                                     ``ID`` revision 0x03
``model/dlc_model.py``               ``ID`` value, ``FLAGS`` bit 6 and its self-tests
``tb`` (``flag_bench.patch``)        ``ID`` value and the checks of ``FLAGS`` bit 6
===================================  ===================================================

The patch has the register stage that the metal-only gate change builds from
spares. The tagger registers the term at E1 and the flag takes it at the next
edge, so equivalence matches both flops, ``u_round_tag.e1_disabled`` and
``u_regs.flags[6]``. The kept nets ``flags_select``, ``flags_write`` and
``read_value`` keep their form, so the flag's next state is
``~rst & (e1_disabled | (flags[6] & ~(flags_write & access_wdata[6])))`` and
bit 6 of ``read_value`` takes ``flags_select & flags[6]`` in both the
synthesized RTL and the gate change.

Release 1.2 made revision 0x03 in metal alone on the revision 0x02 top, as
level ``dlc_top_900_metal``, with the gate patch ``flag_gates.tcl`` (Plan,
section The metal-only change, revision 0x03). The metal-only stage and its
gate patch stay in the tree outside the build and CI, and run at commit
26ab721, where ``make metal`` builds that level.

``make metal-model-test`` runs the patched model's self-tests, checks the
regenerated cases against their generator and replays them. The regenerated
cases differ from revision 0x02's in the ``ID`` read of ``basic`` and in the
three ``FLAGS`` reads of ``rounds`` that follow a page of disabled source 2.
Write either patch again as under Changing the patch, against a copy of
``build/grade/src`` for ``a/`` and your edited copy for ``b/``.

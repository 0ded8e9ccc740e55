===============================
LenaDelta-DLC Integration Notes
===============================

LenaDelta-DLC is delivered as one hardened block, ``dlc_top``, that contains
four placed instances of the hardened bank, ``dlc_bank``. You place
``dlc_top`` on the card's ASIC as a macro, connect its three port groups to
the log aggregator (north), the host DMA (east) and the control processor
(south), and feed it the card's clock at its southwest corner. These notes tell
you how to connect, clock, reset and test it, what the hand-off contains and
how it is built. The ports and registers are specified in the LenaDelta-DLC
Interface, and the floorplan, clocking and budgets in the LenaDelta-DLC Plan.


Instantiation
=============

``dlc_top`` has no parameters. Connect it as follows.

==========================  ======  ==========================================
Ports                       Edge    Connect to
==========================  ======  ==========================================
``ing_*``                   north   the log aggregator, four valid/ready ports
``list_*``                  east    the host DMA, one valid/ready port
``reg_*``                   south   the control processor's register bus,
                                    through a four-phase bridge on ``reg_clk``
``clk``                     south   the card's clock generator, at the
                                    southwest corner
``rst_n``                   south   the core reset
``scan_*``, ``test_mode``   south   the chip's scan controller
==========================  ======  ==========================================

Every port is registered inside the block. Budget the paths outside the block
with the delays in the Plan, section Port budgets. They count from the mean
clock arrival at the block's registers, about 500 ps after its clock pin, so
the chip's registers on these paths must see the clock at the same time.


Clocks and resets
=================

Start both clocks before you release either reset, and keep them running
while a reset is low. Then:

#. Hold ``rst_n`` and ``reg_rst_n`` low for at least 80 ns. You may release
   them in either order.
#. Wait until ``STATUS`` bit 18 reads 1 or ``ing_ready`` rises. The tables and
   the bitmap are cleared in about 260 cycles.
#. Write ``SRC_ENABLE`` to the sources that take part, and write all 16
   ``CUT`` registers once. An arm is refused until every cut has been written
   since the core reset.
#. Round 0 is already open, and records may flow.
#. To close a round, write the 16 cuts, write the next round number to
   ``ARM`` and read ``ARM`` back for the result.

You can reset either domain alone at any time. A register reset alone leaves
ingest, rounds and the list port running. A core reset discards all logged
pages and restarts at round 0, so your software must then treat every page as
dirty.


Scan
====

The block has 40 scan chains, all brought out on ``scan_in[39:0]`` and
``scan_out[39:0]``. Chains 0 to 31 belong to the banks, eight each, chains 32
to 38 to the top on ``clk``, and chain 39 to the top on ``reg_clk``. No chain
mixes clocks. Shift at up to 100 MHz on both clocks with ``scan_en`` high.
The clock gates pass the clock while ``scan_en`` is high. Hold ``test_mode``
high for the whole scan test and low in functional operation.


Bank abstract
=============

The top is built against an abstract of the bank, made from the bank's routed
and signed-off database. The same abstract serves all four instances.

========  ====================================================================
View      Content and how it is made
========  ====================================================================
LEF       Outline of 105.25 x 98.28 um (run R6), signal pins on M4 and M6 along the
          spine-facing edge, supply pins on the M6 straps, and routing
          obstructions on M1 to M6. Written from the routed database.
Liberty   One file per corner (SS, FF, typical), written from the routed
          database with its extracted parasitics. Each corner is written in a
          session of its own, from constraints that leave out the driving
          cell on the clock pin, so that the clock-to-output arcs hold no
          delay of an outside driver.
GDS       The bank's routed layout, merged into the top's GDS at the end.
========  ====================================================================

The east instances are placed mirrored. The LEF describes the bank in its own
orientation, and the placement applies the mirror.


Hash change
===========

After trace analysis the set-index hash will be replaced. The new hash is a
different invertible XOR-rotate mix in ``dlc_set_hash``, with its inverse in
``dlc_unhash``. It keeps the ports and the latency of both modules. The bank
select fold at the top does not change.

The change is made as an ECO on the signed-off bank:

* The frozen RTL and scripts stay as they are, so the frozen database can be
  rebuilt. The RTL change is a patch applied to a copy.
* The ECO script works on the frozen bank database. It rebuilds only the hash
  and inverse-hash cones inside their placement regions, using the spare cells
  there, and reroutes locally.
* The outline, the pin positions and the LEF stay unchanged. The Liberty is
  rewritten from the changed database. Its port timing is expected to stay the
  same, because every bank port is registered.
* All four instances take the changed bank. Flat timing over both levels is
  run again.
* The ECO has its own sign-off configuration, with the same limits and the
  frozen figures it must keep.

The new hash changes which set each page uses, and so the order of run words
and which pages can spill. The Interface, section Page placement, gives both
mixes, and the ``ID`` revision tells you which one a part carries: 0x01 before
the ECO and 0x02 after it. Software that depends on the order of run words
across sets must read the revision.

The RTL, model and bench changes are the patch ``eco/hash_eco.patch``.
``make eco-src`` applies it to a copy in ``build/eco/src`` and regenerates the
test inputs there, ``make eco-synth-bank`` and ``make eco-synth-top`` synthesize
the changed levels into ``build/dlc_bank_eco`` and ``build/dlc_top_eco``, and
``make eco-bench`` runs the testbench on the changed RTL. ``eco/README.rst``
lists the targets.


Hand-off
========

The hand-off holds both the frozen and the changed design, at both levels.

==============  ==============================================================
View            Content
==============  ==============================================================
GDS             ``dlc_bank`` alone, and ``dlc_top`` with the banks merged in
LEF             ``dlc_bank``
Liberty         ``dlc_bank``, one file per corner (slow, typical, fast)
Netlist         Verilog of both levels after routing, scan chains stitched
SPEF            both levels, one file each, since ASAP7 has one set of RC rules
SDC             both levels, one file each serving both modes (``func``, ``shift``)
Budgets         the bank port budget and the top port budget, as in the Plan
Run records     the run table and the records of the runs that decided
                something
==============  ==============================================================

Every view is built by ``make`` from a clean checkout with the installed
tools. The bank is built before the top. The hash ECO is not built yet.

=========================  ==================================================
Target                     Builds
=========================  ==================================================
``make synth-bank``        synthesized netlist of the bank; ``synth-top`` of
                           the top
``make layout``            both levels through placement
``make final-bank``        the bank to GDS; ``abstract-bank`` its LEF and
                           Liberty views; ``final-top`` the top to GDS
``make model``             the Murphi models, run outside continuous
                           integration
``make signoff``           both levels from a clean checkout to GDS, with the
                           sign-off command and the project's own checks
``make handoff``           the hand-off views above, in ``build/handoff``
=========================  ==================================================

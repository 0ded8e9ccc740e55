===============================
LenaDelta-DLC Integration Notes
===============================

LenaDelta-DLC is delivered as one hardened block, ``dlc_top``, that contains
four placed instances of the hardened bank, ``dlc_bank``. You place
``dlc_top`` on the card's ASIC as a macro, connect its three port groups to
the log aggregator (north), the host DMA (east) and the control processor
(south), and feed it the card's clock at its southwest corner. The ports and
registers are specified in the LenaDelta-DLC Interface, and the floorplan,
clocking and budgets in the LenaDelta-DLC Plan. These notes give what the
hand-off views do not show.

Every figure in these notes comes from run R23, the release run of release
1.3 on a clean checkout (README, section Releases), unless the text names
another run. Most of them come from that run's hand-off views of the released
800 MHz design, the ECO'd one, as ``make handoff-figures`` measures them (see
Hand-off). The frozen design differs from it only inside the banks' hash
cones and in two tie cells of the top.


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
clock arrival at the block's registers (section Clock below), so the chip's
registers on these paths must be clocked at about the same time.


Clock
=====

The block's clock tree runs from the ``clk`` pin to every flop and SRAM clock
pin of both levels. The top's tree drives the four bank clock pins, and each
bank has its own tree behind its pin. The figures below come from the project's
insertion and skew script on the hand-off netlists and SPEF of both levels,
read flat. Each sink's arrival is taken midway between its early and late
edge.

=========================================  ==========  ==========
Figure                                     SS          FF
=========================================  ==========  ==========
Mean arrival of all 23,796 sinks           411.8 ps    237.2 ps
Latest sink, late edge                     455.4 ps    265.9 ps
Skew of all sinks                          24.8 ps     20.2 ps
Mean arrival inside a bank, from its pin   199.6 ps    108.6 ps
Latest bank sink from its pin, late edge   222.8 ps    123.4 ps
=========================================  ==========  ==========

The mean arrival is the balance point. The top's own sinks and the banks'
sinks are balanced to it, and the port budgets count from it. The hand-off
SDC names one register clock pin of each level that stands for it (section
Hand-off).

Each bank pin's arrival is the mean arrival of that bank's sinks in the flat
design less their mean arrival in the bank alone.

=============  ============  ======================  ==========  ==========
Instance       Orientation   Bank sinks, mean (SS)   Pin, SS     Pin, FF
=============  ============  ======================  ==========  ==========
``u_bank_sw``  R0            415.5 ps                215.9 ps    133.3 ps
``u_bank_se``  MY            402.1 ps                202.5 ps    124.1 ps
``u_bank_nw``  R0            412.6 ps                213.0 ps    129.8 ps
``u_bank_ne``  MY            414.0 ps                214.4 ps    131.7 ps
=============  ============  ======================  ==========  ==========

At SS the clock pins of ``u_bank_sw``, ``u_bank_nw`` and ``u_bank_ne`` lie
within 2.9 ps of each other, and ``u_bank_se`` is clocked 10.5 to 13.4 ps
before them (5.7 to 9.2 ps at FF). If you time the bank on its own, for
example against its Liberty view, give its clock pin the arrival of the
instance from this table.

``reg_clk`` has a tree of its own for the 67 flops of the register-port front
end, with a latest sink at 74.4 ps at SS and 1.1 ps of skew.


Resets
======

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
database. The same abstract serves all four instances.

========  ====================================================================
View      Content and how it is made
========  ====================================================================
LEF       Outline of 105.354 x 98.28 um, 271 signal pins along the
          spine-facing edge (153 on M4, 118 on M6), 18 VDD and 18 VSS pin
          shapes on the M6 straps, and routing obstructions on M1 to M6.
          Written from the routed database.
Liberty   One file per corner (SS, FF, typical), written from the routed
          database with its extracted parasitics. Each corner is written in a
          session of its own, from constraints that leave out the driving
          cell on the clock pin, so that the clock-to-output arcs hold no
          delay of an outside driver.
GDS       The bank's routed layout, merged into the top's GDS at the end.
========  ====================================================================

In its own orientation the bank's pins stand on its east edge. The east
instances are placed mirrored about the vertical axis (MY), so every pin edge
faces the spine, and the pins keep their heights. The LEF describes the bank
in its own orientation, and the placement applies the mirror.

Pin map
-------

The pins use the upper 40% of the edge, from 57.0 um to 96.3 um above the
bank's lower edge. The floorplan shares that band between six groups by pin
count, from the top down, and the placer puts each pin within its group's
share on M4 or M6, at least two tracks from its neighbours. The table gives
each group's share of the band, from the bank's floorplan, and the span and
layers of its pins in the hand-off LEF.

===========================================  ====  ============  ============  ==========
Group                                        Pins  Share, um     Span, um      M4, M6
===========================================  ====  ============  ============  ==========
``rec_valid``, ``rec_key``, ``rec_round``    160   73.10-96.31   73.12-91.55   91, 69
``rec_credit``, ``rec_landed*``              9     71.80-73.10   71.87-72.27   5, 4
``ctl_*``, ``clk``, ``rst_n``                6     70.93-71.80   70.99-71.25   3, 3
``stat_*``, ``spill_*``                      37    65.56-70.93   65.62-68.05   20, 17
``drain_*``                                  41    59.61-65.56   59.68-61.88   24, 17
``scan_*``, ``test_mode``                    18    57.00-59.61   57.04-57.95   10, 8
===========================================  ====  ============  ============  ==========

The clock pin ``clk`` is on M6 at 71.25 um. The top keeps its M7 supply
straps over a bank at least 8 um from the bank's pin edge, to leave room for
the wires that reach the pins.

Bank port budgets
-----------------

Every bank port is registered on both sides, inside the bank and beside the
bank at the top. The bank's constraints (``sdc/dlc_bank.sdc``) give each port
the budget below, counted from the mean clock arrival at the bank's
registers. The Plan, section Bank port budget, derives them from the register
and wire delays and the skew allowed between a top and a bank register. One
constraint set serves all four instances.

==========  =======================  ========================  ==================
Mode        Input delay, max / min   Output delay, max / min   Outside
==========  =======================  ========================  ==================
``func``    600 / -25 ps             600 / -60 ps              ``BUFx4`` driver,
                                                               4 fF load
``shift``   4,000 / 0 ps             4,000 / 0 ps              the same
==========  =======================  ========================  ==================

The negative minimum delays cover the top register's hold and the skew
between the two registers. Flat timing over both levels checks every bank
crossing in place. On the hand-off views the worst slacks at the bank pins in
``func`` are as follows.

=============  ==========  ==========  ===========  ==========
Instance       In, setup   In, hold    Out, setup   Out, hold
=============  ==========  ==========  ===========  ==========
``u_bank_sw``  193.7 ps    72.3 ps     519.0 ps     101.0 ps
``u_bank_se``  186.7 ps    72.1 ps     375.9 ps     82.0 ps
``u_bank_nw``  128.2 ps    87.9 ps     479.4 ps     77.0 ps
``u_bank_ne``  115.5 ps    88.9 ps     414.1 ps     83.2 ps
=============  ==========  ==========  ===========  ==========

Setup is at SS and hold at FF, both with 5% OCV.

Note that the scan inputs' 600 ps budget in ``func`` is less than the placed
contexts need, because the top's chains reach those pins late in the cycle.
The bank budget check (``scripts/bank_contexts.tcl``) on the ECO'd assembly
read the latest scan input of each instance at 778.7 ps (``u_bank_se``) to
860.7 ps (``u_bank_ne``) at SS, and failed on all four. Every other budget
holds in every context, with at least 106.4 ps to spare for setup and
46.7 ps for hold. Flat timing times the scan inputs with their real arrivals
and closes, as the table shows. If you time the bank on its own in ``func``,
give its scan inputs the arrival of their context, up to 860.7 ps, in place
of the budget.


Power
=====

The static drop limit of 3% per rail is shared between the levels, because a
bank cell's supply passes through the top's mesh and then through the bank's
own grid. Each level's sign-off checks its own share with 3 mW on each SRAM.

=========  =======  ===================================
Level      Share    Measured, ECO'd design
=========  =======  ===================================
bank       1.0%     0.82% on VDD, 0.78% on VSS
top        2.0%     1.48% on VDD, 1.38% on VSS
=========  =======  ===================================

The top's analysis counts each bank with the power of the bank's own run
(37.06 mW) and sees a bank only through its M6 supply pins. Both figures rest
on the SRAMs' assumed power and are estimates.

The top's supply is modelled as 40 bumps on M9 at 40 um pitch, 8 columns by
5 rows, with VDD and VSS in a checkerboard. The columns stand on every 40 um
of the VDD straps, and the rows are centred on the die. Each bump is drawn as
five feed points 4 um apart along an M9 strap of its own net, under a 16 um
pad. ``scripts/power_sources.py`` writes these points from the routed DEF
into ``signoff/dlc_top_power.toml``, so you must run it again whenever the
M9 straps move::

   python3 scripts/power_sources.py build/dlc_top/final.def signoff/dlc_top_power.toml

The top's 2.0% holds only with bumps of both nets at this pitch or closer.
If your package gives fewer bumps, write your own bump map into that file and
run the drop analysis again.


Hash ECO
========

After trace analysis the set-index hash is replaced by a different invertible
XOR-rotate mix in ``dlc_set_hash``, with its inverse in ``dlc_unhash``. It
keeps the ports and the latency of both modules. The bank select fold at the
top does not change. The Plan, section Hash ECO, gives the new mix.

The change is made as an ECO on the signed-off design:

* The frozen RTL and scripts stay as they are, so the frozen databases can be
  rebuilt. The RTL, model and bench changes are the patch
  ``eco/hash_eco.patch``, which ``make eco-src`` applies to a copy in
  ``build/eco/src``.
* ``make eco-bank`` works on the frozen bank's routed database in
  ``build/dlc_bank_eco``. It rebuilds only the mix and inverse cones inside
  their placement regions, from the spares there and the sites that the old
  cones and the fillers free, and reroutes the changed nets. It writes a cell
  report (``eco_cells.rpt``) with every patched instance, and it fails unless
  the LEF it writes equals the frozen one. The Liberty is written again from
  the changed database.
* ``make eco-top`` starts from the frozen routed top, reads the ECO'd bank's
  views, and changes the revision field of ``ID`` in its tie cells, in
  ``build/dlc_top_eco``. All four instances take the changed bank, so flat
  timing over both levels must be run again on the result.
* Each changed level has its own sign-off configuration,
  ``signoff/dlc_bank_eco.toml`` and ``signoff/dlc_top_eco.toml``, with the
  locked limits of the frozen level.

The new hash changes which set each page uses, and so the order of run words
and which pages can spill. The Interface, section Page placement, gives both
mixes, and the ``ID`` revision tells you which one a part carries: 0x01 before
the ECO, and 0x02 after it. The 900 MHz grade's revision 0x03 carries the new
mix too (section 900 MHz grade). Software that depends on the order of run
words across sets must read the revision.

``eco/README.rst`` lists the ECO's other targets. The ``[frozen]`` table of
each ECO configuration names the frozen routed database it starts from and
what may change. At the bank these are the cones, spares and fillers of the
two hash fences and the repair cells on their nets, by the frozen build's
names, so a frozen bank built from other sources needs its table taken again.
At the top the ECO stage writes the list itself: the two revision tie cells
that it makes again and the cells that read their nets, which it finds in the
database, so a new synthesis of the top needs no change to the table.


Hand-off
========

``make handoff`` copies the views of both levels into ``build/handoff``, in one
folder per design and level: ``frozen/dlc_bank``, ``frozen/dlc_top``,
``eco/dlc_bank``, ``eco/dlc_top``, ``900/dlc_bank`` and ``900/dlc_top``. It
hands off all three designs, the frozen and ECO'd 800 MHz designs and the
900 MHz grade, unless you name one, for example ``make handoff
HANDOFF_DESIGNS=frozen``.

==========================  ====================================================
File                        Content
==========================  ====================================================
``final.gds``               the layout, with the banks merged in at the top
``LEVEL.lef``               the abstract
``LEVEL_CORNER.lib``        timing view at each corner (``slow``, ``fast``,
                            ``typical``)
``final.v``                 the routed netlist, scan chains stitched
``LEVEL_CORNER.spef``       parasitics, one extraction copied under each
                            corner's name, since the kit has one set of
                            extraction rules
``LEVEL_MODE.sdc``          constraints of each mode (``func``, ``shift``)
==========================  ====================================================

Each SDC is written from the routed database with its wires read, so every
number in it is resolved. The port budgets count from the mean clock arrival,
and the file names the register clock pin whose arrival stands for it as the
reference pin of each input and output delay. The SDC reads no other file, and
``make`` fails if it does.

``make handoff-figures`` runs the project's clock and flat timing scripts on
the hand-off netlists and SPEF of the ECO'd design, derives each bank pin's
clock arrival, and reads the bank's outline and pin map from its hand-off LEF,
into ``build/handoff/figures_eco``. ``HANDOFF_FIGURES_DESIGN=frozen`` measures
the frozen design, and ``HANDOFF_FIGURES_DESIGN=900`` the 900 MHz grade at
its own period, into ``build/handoff/figures_900``. These runs give the
figures of these notes.

The budgets and the run records are not copied. They are in the Plan and in
``runs/``.

Every view is built by ``make`` from a clean checkout with the installed
tools. The bank is built before the top.

=========================  ==================================================
Target                     Builds
=========================  ==================================================
``make synth-bank``        the synthesized netlist of the bank
``make synth-top``         the synthesized netlist of the top
``make layout``            both levels through placement
``make final-bank``        the bank to GDS
``make abstract-bank``     the bank's LEF and Liberty views
``make final-top``         the top to GDS, through its fix stage on the
                           routed wires
``make eco-bank``          the ECO'd bank, from the frozen bank's database
``make eco-top``           the ECO'd top, from the frozen top's database
``make model``             the Murphi models, run outside continuous
                           integration
``make signoff``           both frozen levels and the ECO'd ones to GDS,
                           the sign-off command on the bank, the top, the
                           ECO'd bank and the ECO'd top, and the project's
                           own checks on both assemblies
``make release``           every released level built and signed off once,
                           with the release bars, and the project's checks
                           on every released assembly
``make handoff``           the hand-off views above, in ``build/handoff``
``make handoff-figures``   the clock, crossing and pin figures of these
                           notes, measured on the hand-off views
=========================  ==================================================

To rebuild both designs from a clean checkout while you work, run ``make
signoff``. It builds the bank, its views and the top, then the ECO'd bank and
top, and runs every check even when an earlier one fails. A release is built
and signed off by ``make release`` alone, on a clean checkout with nothing
pending: it signs each released level off once with the release bars, which
compare the figures with those that a run with ``SIGNOFF_ARGS=--record``
wrote into ``runs/signoff.csv``. ``make handoff handoff-figures`` gives the
views and the figures of these notes.


900 MHz grade
=============

Release 1.1 adds a 900 MHz grade of the block, ``dlc_top_900`` with its bank
``dlc_bank_900``: the released design with ``clk`` at 1.111 ns. Its top is
``ID`` revision 0x03 (``ID`` reads 0x444C_4303), which keeps revision 0x02's
mix and adds ``FLAGS`` bit 6 (Interface, section Registers), and from
release 1.3 on it is laid out from the revision 0x03 sources. The grade is a
drop-in for the 800 MHz block. Its outline, pins, pin layers, supply pins and
bank and SRAM places are those above, and ``make check-dropin`` compares
them. Everything else in these notes holds for it, with the figures of this
section in place of those above.

Every figure in this section comes from run R23, the release run of release
1.3, and from that run's hand-off views of the grade as ``make
handoff-figures HANDOFF_FIGURES_DESIGN=900`` measures them.

Port budgets
------------

The budgets outside the block are the card's, as at 800 MHz: 550 ps for
``ing_*``, 600 ps for ``list_*`` and 4 ns for ``reg_*``, each way, counted
from the mean clock arrival. Only the period changes, so the block keeps
1,111 - 40 - 600 = 471 ps for a list port path inside, against 610 ps at
800 MHz. The resets' and the register-port crossings' bounds are 1.111 ns.

Clock
-----

=========================================  ==========  ==========
Figure                                     SS          FF
=========================================  ==========  ==========
Mean arrival of all 24,018 sinks           397.9 ps    233.2 ps
Latest sink, late edge                     441.0 ps    260.7 ps
Skew of all sinks                          19.3 ps     15.5 ps
Mean arrival inside a bank, from its pin   198.0 ps    106.4 ps
Latest bank sink from its pin, late edge   224.0 ps    121.5 ps
=========================================  ==========  ==========

The sinks include the spare flops, 38 in each bank and 68 at the top
(section Spare cells and metal-only changes).

=============  ============  ======================  ==========  ==========
Instance       Orientation   Bank sinks, mean (SS)   Pin, SS     Pin, FF
=============  ============  ======================  ==========  ==========
``u_bank_sw``  R0            398.6 ps                200.6 ps    129.4 ps
``u_bank_se``  MY            399.5 ps                201.5 ps    130.3 ps
``u_bank_nw``  R0            392.9 ps                194.9 ps    124.2 ps
``u_bank_ne``  MY            393.5 ps                195.5 ps    124.8 ps
=============  ============  ======================  ==========  ==========

The grade's tree balances 13.9 ps earlier than the 800 MHz one at SS, and
its north banks' pins are clocked 5.1 to 6.6 ps before its south banks' (4.6
to 6.1 ps at FF). ``reg_clk`` reaches its 67 flops by 72.8 ps at SS with
1.3 ps of skew.

Bank port budgets
-----------------

The Plan, section Bank port budget at 1.111 ns, derives the grade's bank
budgets from the four placed contexts. ``make checks-900`` checks them
against the final contexts.

=========================  =======================  ========================
Mode                       Input delay, max / min   Output delay, max / min
=========================  =======================  ========================
``func``                   500 / -25 ps             550 / -60 ps
``func``, ``scan_in``      825 / -10 ps
``shift``                  4,000 / 0 ps             4,000 / 0 ps
=========================  =======================  ========================

Every context is within these budgets. The least margins at SS are 85.2 ps
for an input (``u_bank_sw``), 75.4 ps for an output (``u_bank_ne``) and
54.4 ps for a scan input (``u_bank_nw``), and at FF they are 47.7 ps, 58.1 ps
and 21.8 ps against the hold budgets.

On the hand-off views the worst slacks at the bank pins in ``func`` are as
follows, setup at SS and hold at FF, with 5% OCV.

=============  ==========  ==========  ===========  ==========
Instance       In, setup   In, hold    Out, setup   Out, hold
=============  ==========  ==========  ===========  ==========
``u_bank_sw``  115.6 ps    54.5 ps     381.5 ps     102.1 ps
``u_bank_se``  101.3 ps    53.5 ps     334.7 ps     124.4 ps
``u_bank_nw``  91.3 ps     78.9 ps     284.1 ps     90.3 ps
``u_bank_ne``  102.5 ps    74.3 ps     247.3 ps     91.1 ps
=============  ==========  ==========  ===========  ==========

Power
-----

Each SRAM is taken at 3.4 mW, the 800 MHz figure scaled with the clock.

=========  =======  ==================================================
Level      Share    Measured
=========  =======  ==================================================
bank       1.0%     0.92% on VDD, 0.88% on VSS
top        2.0%     1.66% on VDD, 1.55% on VSS
=========  =======  ==================================================

The top's analysis counts each bank with the power of the bank's own run,
41.59 mW on ``test=workload`` at TT, and the whole block draws 215.3 mW in
that run. Both figures rest on the SRAMs' assumed power and are estimates. The same bump map
as at 800 MHz serves, since the grade's top grid and die are the same.

Hand-off
--------

``make handoff`` writes the grade's views into ``build/handoff/900/dlc_bank``
and ``build/handoff/900/dlc_top``, the same files as for the other designs.
Its SDC files give ``clk`` a period of 1,111 ps in ``func``, and ``make``
fails if they do not.


Spare cells and metal-only changes
==================================

The 900 MHz grade has spare cells in both levels, so that a later change to
it can be made in metal alone: the base layers of both levels stay, and only
wires and vias change. Its top, revision 0x03, is synthesized and laid out
from its sources, so no change has taken a spare yet and every island of
both levels is free. The 800 MHz grade has no spares beyond the hash
regions' own.

Release 1.2 made revision 0x03 as a metal-only change of the revision 0x02
top, the level ``dlc_top_900_metal``. A metal-only change fits only the
layout that it was drawn for, and release 1.3 lays the grade's top out again
from the mended RTL, so that level is no longer built. Its flow stays in the
tree as a worked example (section Making a metal-only change).

Spare inventory
---------------

The spares stand in islands of 15 cells: two scan flops (``SDFHx1``), two
each of NAND2, NOR2 and INV, one each of AOI22, OAI22, AO22, XOR2 and BUFx2,
all of x1 drive and RVT, and the island's own TIEHI and TIELO. Inputs named
B are tied high and all others low. The flops are clocked by the tree,
stitched into the scan chains, and have ``D`` tied low. The Plan, section
Spare islands, gives their placement.

=====================  ==================  ==================
Spares                 ``dlc_bank_900``    ``dlc_top_900``
=====================  ==================  ==================
Islands                19                  34
Spare cells            285                 510
Spare flops            38                  68
NAND2, NOR2, INV       38 each             68 each
AOI22, OAI22, AO22,    19 each             34 each
XOR2, BUFx2
Share of logic cells   1.14%               1.33%
=====================  ==================  ==================

The share counts the spare cells against the level's logic cells after global
placement (25,071 in the bank, 38,309 at the top). In the routed layouts every
spare input other than the flops' clock and scan pins is on its island's ties,
and no spare gate drives a load. The bank's hash regions keep their own spares
(166 cells and their 12 tie cells). The island cells are named
``spare_island_N_<kind>_<k>``, for example ``spare_island_14_aoi22_0``, and
the ties ``spare_island_N_high`` and ``spare_island_N_low``. A spare is free
while its inputs are on its island's ties.

The grade's sources keep, under their names, the nets that a change to the
tagger or the register block is likely to read: ``lane_page[0..3]``,
``u_round_tag.lane_enabled[0..3]``, ``u_regs.flags_select``,
``u_regs.flags_write`` and ``u_regs.read_value[31:0]``. The top's routing
keeps them on M2 to M4, with the outputs of the ``access_wdata`` registers
and the whole core reset tree. Register outputs keep their names in any
case. A register drives its complement (``QN``). The routed top has every
one of the named nets on M2 to M4 except ``u_regs.flags_select`` and bits 2
and 13 of ``u_regs.read_value``. The placed netlist still has these three
nets, but the netlists after clock tree synthesis and global routing no
longer name them, so a change that reads them must find their logic in the
routed netlist.

Making a metal-only change
--------------------------

The metal-only stage is not part of the current build. The Makefile does not
include ``flow/metal.mk``, so of the targets below only ``make metal-src``
and ``make metal-model-test`` exist, and the hand-off has no metal level.
At commit 26ab721, release 1.2, the Makefile includes it, and the steps
below are written for that commit, with the file names of revision 0x03.
Work through the example in a checkout of that commit.

#. Write the change into the Interface and the model first. Put the RTL and
   model change into a patch over the grade's sources (``eco/flag_eco.patch``)
   and the bench change into another (``eco/flag_bench.patch``), both listed
   in ``METAL_PATCHES`` of ``eco/metal.mk``. ``make metal-src`` applies them
   to a copy in ``build/metal/src`` and regenerates the directed cases, and
   ``make metal-model-test`` runs the patched model. Keep any new register
   stage in the RTL, where the gates will have it, or equivalence fails on an
   unmatched flop.
#. Run the bench on the patched design, for example ``python3 -B
   scripts/run_bench.py designs/dlc_top_900_metal.json --only flag6`` with
   ``SIM`` set to the simulator (``tools/tools.mk``). The sign-off takes at
   most twelve runs, so a new run may have to stand in for another.
#. ``make metal-synth`` synthesizes the patched RTL. That netlist is only the
   reference of equivalence; the layout never reads it.
#. Write the gate patch by hand (``eco/flag_gates.tcl``). ``patch_nets``
   names the base nets that it reads, by name or by a driving pin, and
   ``tree`` lets a net stand for its buffer tree. ``patch_gates`` lists each
   gate with its spare kind and its pins, on patch nets, new ``metal_*`` nets
   or the island's ``high`` and ``low``. ``patch_moves`` moves every reader
   of a base net to another net. Use only the island kinds, and the
   registers' complements.
#. ``make metal-reach`` runs the stage's search on the routed base. It fails
   where a net is missing or has wire above M4, or where a gate's spare adds
   more than 40 um of wire over the least its nets allow. Run it before the
   base is signed off, since the base layers cannot change afterwards.
#. ``make metal`` runs the stage, the final database, GDS and pictures. Read
   ``build/dlc_top_900_metal/metal_eco.rpt`` (each spare taken, each pin and
   reader moved, each net changed, the router's violations) and
   ``metal_masks.rpt`` (cells and masks against the base). Only M2 to M4 and
   V1 to V3 may change. A path through spares that misses setup is mended by
   nearer spares or a second spare buffer, never by a base-layer change.
#. Update the ``[frozen]`` reason in ``signoff/dlc_top_900_metal.toml`` and
   the ``ID`` value that the project's checks expect (``CHECK_ID`` in
   ``flow/metal.mk``). ``make signoff-metal`` signs the level off beside
   ``make checks-metal``, after ``make signoff-900`` has signed off the bank.
#. ``make handoff HANDOFF_DESIGNS=metal``, at that commit only, writes the
   changed top's views to ``build/handoff/metal/dlc_top``.

At that commit the stage made revision 0x03 on release 1.2's top in about a
minute (runs R21 and R22). It took 12 gates and 2 flops from six islands and
changed 41 nets: 12 new nets, the ties of 11 islands, and 18 nets of the
base. No cell was added, removed, resized or moved, the router left no
violation, and only M2 to M4 and V1 to V3 changed.

A change to the current top is drawn on its own routed layout, with patches
over the revision 0x03 sources in ``build/metal/src``. The gate patch of
release 1.2 does not fit the top laid out from the mended RTL. On the first
such layout its reach check failed on three gates whose spares added more than
40 um of wire over the least, and the current routed top lacks one of the nets
that it reads by name, ``u_regs.flags_select``. Such a change needs the
stage's make file included again and its level, patches and ``ID`` set for the
new revision, and it has not been made on the current top. Each change starts
from the level that the last one left. Spares that an earlier change took are
no longer free, and the stage finds the others.
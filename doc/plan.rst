==================
LenaDelta-DLC Plan
==================

LenaDelta-DLC is the dirty-page log consolidation engine of the hypervisor
offload card. During a live migration it accepts up to four 64-bit log records
per cycle, tags each record with its migration round, drops repeats and keeps
one page set per round, with two rounds in flight. When a round completes, it
sends the round's spilled 2 MB regions and then its pages, as ascending runs,
out of a 64-bit list port.

The engine is built in ASAP7 at 800 MHz as a top level, ``dlc_top``, around
four placed instances of one hardened partition, ``dlc_bank``. It holds 22
SRAMs and about 132,000 cells: 24,000 in each bank and 36,000 at the top.

This document is the specification of the design, its floorplan and its
clocking. What you see at the ports and registers is specified in the
LenaDelta-DLC Interface, and this document does not repeat it.


Targets
=======

These are the specification's targets.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Target
   * - Core clock ``clk``
     - 800 MHz at SS, 0.63 V, 100 C with OCV. Hold also at FF.
   * - Register clock ``reg_clk``
     - 100 MHz, asynchronous to ``clk``
   * - Scan shift
     - 100 MHz on both clocks
   * - Clock uncertainty
     - 40 ps setup, 10 ps hold
   * - Port delays
     - ingest 550 ps in, list 600 ps out, register port 4 ns each way
   * - Clock insertion delay
     - at most 600 ps to every flop and SRAM clock pin over both levels
   * - Clock skew
     - at most 100 ps over both levels
   * - Bank utilization
     - 52%
   * - Channels between banks
     - at most 12 um wide
   * - Routing layers
     - banks M1 to M6, top M1 to M7, M8 and M9 for power only
   * - SLVT cells
     - at most 35% of cells
   * - Static IR drop
     - 3% per rail, with 3 mW assumed for each SRAM
   * - Throughput
     - four records per cycle on the sustained workload of the
       Interface, section Throughput and limits


Records and rounds
==================

Each record carries a page frame, a source and a sequence number. The top
compares the sequence with the source's cut to choose the record's round,
steers the record through a 4x4 crossbar to one of four banks chosen by a fold
of the frame, and tracks a watermark for each of 16 sources. Each bank hashes
the frame to a set, drops repeats in a 28-entry combining buffer, and records
the page in a four-way set-associative table with one bit per round slot. When
a set is full, the page's 2 MB region is marked instead in a region bitmap at
the top. A round completes when every source has passed its cut and nothing of
the round is still in flight. The banks then walk their sets, the top merges
their sorted entries into runs, and the list port sends the round's regions,
runs and an end-of-round word.

The exact rules for records, rounds, arming, completion, page placement and
output order are in the Interface, sections Rounds, Page placement and Round
output.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 10 24 66

   * - Level
     - Unit
     - Function
   * - top
     - ``dlc_ingest``
     - four ingest ports with registered ready, and the credit check against
       every bank
   * - top
     - ``dlc_round_tag``
     - cut lookup and modular compare for four lanes
   * - top
     - ``dlc_watermark``
     - 16 watermarks with passed flags and valid bits, in-flight counts and
       the completion sequencer
   * - top
     - ``dlc_xbar``
     - bank select, the 4x4 crossbar with its 16 crosspoint registers beside
       the banks, and the credit counters
   * - top
     - ``dlc_bitmap``
     - region bitmap in four 256x64 SRAMs, a 16-entry recent-region filter
       per slot, word-combining read-modify-write, and the region walk
   * - top
     - ``dlc_merge``
     - four-way merge of the banks' sorted set streams into run words
   * - top
     - ``dlc_staging``
     - two 256x64 SRAMs used as ping-pong buffers for run words
   * - top
     - ``dlc_list_out``
     - list port, with its last register stage at the east pins
   * - top
     - ``dlc_reg_port``, ``dlc_regs``
     - register port on ``reg_clk``, the crossing into the core, and the
       registers and counters
   * - bank
     - ``dlc_bank_in``
     - input registers for four lanes and a 16-entry input FIFO, bypassed
       when empty
   * - bank
     - ``dlc_set_hash``
     - invertible mix giving set index and tag
   * - bank
     - ``dlc_combine_buf``
     - 28-entry combining buffer that compares four lanes per cycle with every
       entry and with each other, drops repeats and issues the oldest even-set
       and the oldest odd-set entry each cycle
   * - bank
     - ``dlc_set_table``
     - even-set and odd-set table pipelines with their forwarding, the
       hit and free-way decision, masked writes, the last-region filter per
       slot and the spill FIFO
   * - bank
     - ``dlc_drain``
     - walk of the 256 sets for the completing slot, clearing its round bits
   * - bank
     - ``dlc_unhash``, ``dlc_sort4``
     - inverse mix back to the frame, and a sorting network for the up to
       four entries of a set
   * - both
     - ``dlc_ram_regfile``, ``dlc_ram_sp``, ``dlc_clock_gate``, ``dlc_sync``
     - wrappers for the two SRAMs, the clock gate and the two-stage
       synchronizer

The combining-buffer depth is the design's sizing parameter. It was planned at
32 entries and may be set from 16 to 48 once synthesis reports area. The first
synthesis of the bank gave 25,681 cells at a depth of 32 and 23,993 at 28, so
the depth is 28, nearest the planned 24,000 cells (depths are multiples of
four). The ingest rate does not depend on it.


Inside a bank
=============

A bank lane carries the key (frame bits 39:2) and the round slot. The bank
select fold makes frame bits 1:0 recoverable from the key and the bank index,
so the top restores them on the drain path.

Each table entry is 32 bits, the 30-bit tag and one bit per slot. A word of a
table SRAM holds two ways of one set. SRAMs 0 and 1 hold the even sets and
SRAMs 2 and 3 the odd sets. Set *s* is word *s*/2 of its pair, with ways 0 and
1 in the first SRAM of the pair and ways 2 and 3 in the second. Each bank
therefore runs two lookups per cycle, one even and one odd, against an average
load of one. The two pipelines do not share their load: the records of a bank
that fall in sets of one parity all wait for one pipeline, however few go to
the other, so a bank keeps full rate only while neither parity takes more
than four of its records in four cycles. In one bank, six hits of one parity
in four cycles held ``ing_ready`` low in 1,756 to 1,803 cycles of 6,000 and
five in 901 to 963, while four of one parity and two of the other kept it
high, as did three spills and one hit of one parity (run R25).

Each pipeline has four stages: T0 registers the read address, T1 reads the
SRAM, T2 registers the read data, and T3 decides and writes through the write
mask. A decision uses the registered data of its set, corrected by the two
operations ahead of it in the same pipeline. The nearer matching operation
forwards the complete updated set, all four entries, and not only the bits it
wrote. A read that collided with a write on the same edge is therefore never
used, so records to one set on consecutive cycles see each other. Because a
word never holds two sets, forwarding by set covers every read and write of
one word.

Lookups, drain operations and the clear after reset share both pipelines and
their forwarding. The drain takes idle slots and at least one slot in eight
while it has work, so a saturated table cannot hold off completion.

A lookup that finds its set full spills the page's region. The bank drops a
spill equal to the last region it spilled for that slot, and queues the others
in its spill FIFO. A lookup is issued only when the FIFO has room for every
operation in flight, so the pipeline never stops part way. The last-region
filter of a slot is cleared when that slot starts to drain.

At the top, a 16-entry recent-region filter per slot drops repeats from all
four banks, and is cleared for a slot at that slot's completion. The bitmap
covers 64 GB, 32,768 regions with two slot bits each, in 1,024 words of 64 bits.
The words are interleaved over the four SRAMs by the low bits of the word
index. Spills to one word are combined into one read-modify-write, which is
ordered with the region walk's clear of the same word. The walk takes at least
one SRAM slot in eight while spills arrive, so spills that keep one SRAM busy
can hold each of its walk words for up to seven cycles, which the drain time of
the Interface allows for. Spills to distinct words of one SRAM are taken at one
every two cycles, the length of a read-modify-write. Two distinct regions per
cycle that go round the four SRAMs in turn are therefore the bitmap's full
rate, and they leave no margin: a cycle in which a new region reaches its SRAM
late costs a slot that is never made up. The bitmap keeps up with that rate
only where the new regions' pages go round the four banks in turn as well, and
even then ``ing_ready`` fell in one of 32 measured runs. With the banks as the
frames give, it falls at two new regions per cycle in turn and in most runs at
1.8, but not at 1.7. Where new regions fall on the SRAMs at random it starts to
fall at 1.5, and repeats of recent regions and spills crowded into one bank
cost throughput too (see the README's weaknesses, run R24).


Bank ports
==========

Every bank port is registered inside the bank, and the top registers the other
side beside the bank. All pins stand on the bank's spine-facing edge.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - clock, and the synchronous core reset from a register beside the bank
   * - ``rec_valid``, ``rec_round``
     - in
     - 4 each
     - lane valid and round slot, lane *l* from ingest port *l*
   * - ``rec_key``
     - in
     - 152
     - lane *l* key in bits 38\ *l*\ +37 to 38\ *l*
   * - ``rec_credit``
     - out
     - 3
     - credits returned this cycle, 0 to 6
   * - ``rec_landed0``, ``rec_landed1``
     - out
     - 3 each
     - records of slot 0 or 1 that landed in the bank this cycle
   * - ``ctl_drain_start``, ``ctl_drain_slot``
     - in
     - 1 each
     - start of a drain, one cycle, and its slot
   * - ``ctl_drain_credit``, ``ctl_spill_credit``
     - in
     - 1 each
     - one drain-word or spill credit returned by the top
   * - ``drain_valid``, ``drain_end``, ``drain_none``
     - out
     - 1 each
     - drain word, last word of a set, set without entries of the slot
   * - ``drain_key``
     - out
     - 38
     - frame bits 39:2 of an entry, in ascending order within a set
   * - ``spill_valid``, ``spill_slot``
     - out
     - 1 each
     - spill and its slot
   * - ``spill_region``
     - out
     - 31
     - frame bits 39:9
   * - ``stat_init_done``
     - out
     - 1
     - clear after reset done
   * - ``stat_repeat``
     - out
     - 3
     - repeats dropped this cycle
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - scan control
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - the bank's eight chains

A bank sends a drain word only with a drain credit (8 at reset) and a spill
only with a spill credit (6 at reset, since a spill credit takes six
cycles from the bank's send to its reuse). That makes 271 pins. They stand in
the upper 40% of the pin edge (section Sizes), 39.3 um of a 98.28 um edge, on
M4 and M6. In the bank's abstract 157 pins are on M4 and 114 on M6 (run R8),
which gives each pin about 5 tracks of its own layer. The placer keeps at least
two tracks between neighbours.


Latency
=======

A record must reach its table within 10 cycles of its acceptance when nothing
contends. The path takes nine edges, so one cycle is in hand, and the bench
asserts the bound.

====  ============================================================
Edge  Stage
====  ============================================================
E0    ingest register captures the accepted record
E1    round tag, bank select, credit debit, watermark update,
      in-flight count
E2    crossbar register beside the target bank
E3    bank input register
E4    set-index hash
E5    combining-buffer compare, insert or drop
E6    issue to the table pipeline, read address registered (T0)
E7    SRAM read (T1)
E8    read data registered (T2)
E9    decision, masked write sampled by the SRAM (T3)
E10   bank spill register
E11   top register beside the bank
E14   spill written to the bitmap
====  ============================================================

An empty buffer passes a record straight to issue. A spill stays in its slot's
in-flight count until it is written at E14.

The T3 decision is the longest bank path. It starts at the T2 registers, so
the SRAM's clock-to-output stays out of it. With 1,250 ps, less 40 ps of
uncertainty, 55 ps of SRAM write setup (50 ps with the 10% derate) and about
120 ps of register clock-to-output, about 1,035 ps remain for the tag compare,
the forwarding select, the free-way choice and the write data and mask.


Credits
=======

The top keeps one credit counter per bank and lowers ingest ready for every
port when any bank's uncommitted credits, counted after the current edge's
debits, fall below eight. The pool covers the credit loop as follows.

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - Item
     - Credits
   * - Hold time of a credit, from the debit at E1 to the return at the
       counter (storage left at E6, bank output register at E7, top register
       at E8, counter at E9)
     - about 8 cycles
   * - Credits in the loop at balanced load, one record per bank per cycle
     - 8
   * - Records accepted but not yet debited, two edges of four records to
       one bank (the threshold)
     - 8
   * - Needed with the combining buffer empty, 8 + 8
     - 16, the input FIFO
   * - Records waiting in the combining buffer
     - 28
   * - Pool per bank, 16 + 28
     - 44

At balanced load the buffer can fill completely before ready falls. With a
depth of 16 or 48 the pool is 32 or 64 and the same reasoning holds. An
assertion in the RTL checks that no credit count goes below zero.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 20 8 18 8 46

   * - Macro
     - Count
     - Outline, area
     - Ports
     - Use
   * - ``fakeregfile_128x64``
     - 16
     - 8.36 x 33.6 um, 280.9 um2
     - 1R1W
     - set tables, four per bank, 64-bit write mask
   * - ``fakeram_256x64``
     - 4
     - 16.72 x 42.0 um, 702.2 um2
     - 1RW
     - region bitmap, no mask, read-modify-write
   * - ``fakeram_256x64``
     - 2
     - 16.72 x 42.0 um, 702.2 um2
     - 1RW
     - run-word staging, ping-pong

The outline areas come from the macros' LEF and size the floorplan. Synthesis
counts the smaller Liberty areas, 275.2 um2 and 688.0 um2.

Both macros have their signal and supply pins on the left edge, on M4. Their
Liberty views are typical only, with a clock-to-output of 218 ps and a setup
of 50 ps, so timing carries a 10% derate on them and every figure that rests on
them is an estimate. Each is assumed to draw 3 mW. The RTL reaches them only
through ``dlc_ram_regfile`` and ``dlc_ram_sp``.

The platform's simulation models are not used. The project's own models
define what happens when accesses collide. In ``fakeregfile_128x64``, a read
and a write of one address at one edge return the bitwise inverse of the old
word, which is wrong on purpose, so that any reliance on it shows in
simulation. With the read enable low, the read data hold their last value. In
``fakeram_256x64``, a write leaves the read data holding the last read. The
design never relies on a collision.


Clocks, resets and modes
========================

============  =========================  =======  ===============================
Clock         Pin                        Period   Domain
============  =========================  =======  ===============================
``clk``       south, southwest corner    1.25 ns  core and banks
``reg_clk``   south                      10 ns    register-port front end
============  =========================  =======  ===============================

The two clocks are asynchronous. Data crossing between them is held in
registers and qualified by a level that passes a two-stage ``dlc_sync``. Each
crossing path is bounded by a maximum delay of 1.25 ns, the specification's
limit for crossings, instead of being cut.

ASAP7's scan flops have no asynchronous reset, so both resets are synchronous.
Each pin is synchronized in its own domain and also in the other domain. The
top passes its synchronized core reset to each bank through a register beside
the bank, and the bank registers it once more. The reset rules at the ports
are in the Interface, section Reset.

The minimum reset length of 80 ns follows from the slower clock. The reset
must pass a two-stage synchronizer into ``reg_clk``, which takes up to three
edges (30 ns), and the handshake levels already in the synchronizers must
drain, up to three more edges (30 ns). 80 ns is eight ``reg_clk`` periods and
leaves two in hand. On ``clk`` it is 64 periods, far more than the three edges
of synchronization and the two register stages to the banks.

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 10 ns.
There is no separate capture mode. Clock gates are ICG cells behind
``dlc_clock_gate``, with their test enable on ``scan_en``, and are used only
where a large register group is idle for long periods.


Scan
====

Every flop is a scan flop, and no chain mixes clocks. Each bank has eight
chains on ``clk``. The top has seven chains on ``clk`` and one on ``reg_clk``.
All 40 chains come out at the top.

==========  ==========================  =========
Chains      Owner                       Clock
==========  ==========================  =========
8b to 8b+7  bank *b* (0 ``u_bank_sw``,  ``clk``
            1 ``u_bank_se``,
            2 ``u_bank_nw``,
            3 ``u_bank_ne``)
32 to 38    top                         ``clk``
39          top                         ``reg_clk``
==========  ==========================  =========

The RTL declares the scan ports with the outputs tied low, and the flow
stitches the chains after placement.


Floorplan
=========

.. code-block:: text

          ingest pins (north)
   +--------+-----------+--------+
   |  NW    |  ingest,  |  NE    |
   | bank   |  tag, wm  | bank   |
   |        | bitmap x4 |        |
   +--------+ merge ->  +--------+ --> list pins (east)
   |  SW    | staging x2|  SE    |
   | bank   | reg port  | bank   |
   +--------+-----------+--------+
   clk (SW corner)   register and test pins (south)

The die is a rectangle of about 303 um by 220 um, derived from the bank's
outline in section Sizes. A spine 80 um wide runs north to south in the middle
and holds all top-level logic and the top's six SRAMs. The banks stand in two
columns on either side: southwest and northwest on the west, southeast and
northeast on the east. The two banks of a column are separated by a plain
channel 10.8 um wide. The east banks are mirrored about the vertical axis, so
every bank's pin edge faces the spine. A margin of 6 um runs round the die for
the pins and the clock entry.

Data flows from north to south and then east. The ingest registers, round
tag and watermarks sit at the north end of the spine, under the ingest pins.
Each side of the spine has a band 17.3 um wide beside the banks' pins,
which holds the crossbar registers and the other top-side registers of the bank
ports. The four bitmap SRAMs stand in the middle of the spine, where the spills of all
four banks meet, as two columns of two with their pins facing the spine's
centre line. The two staging SRAMs stand side by side south of the bitmap
block in the east half, with a buffer-only channel in front of the pins of the
one nearer the east bank. The south banks' pins occupy the upper part of their
spine edge, so they face the bitmap block's channel rather than the staging
SRAMs. No bank pin faces the back of an SRAM. The merge sits in the east band at
the height of the east channel, and the list port leaves through that channel,
because no horizontal layer crosses a bank above M6. The list registers stand
at the east end of the channel, at the list pins. The register port, its
synchronizers and the test pins sit at the south end of the spine.

Inside a bank, the input registers and the combining buffer sit along the pin
edge. The table SRAMs stand in two columns of two at the far edge, mirrored so
that their pins face the logic, with 10.8 um of channel in front of each
column for hold buffers. The hash and inverse-hash cones have placement regions of
their own, with spare cells, for the later change of the hash.

Pins
----

==========================  =============================================
Edge                        Pins
==========================  =============================================
north                       ``ing_valid``, ``ing_ready``, ``ing_record``
east                        ``list_valid``, ``list_ready``, ``list_data``
south                       ``reg_*``, ``rst_n``, ``scan_*``, ``test_mode``
south, southwest corner     ``clk``
==========================  =============================================

Power grid
----------

A bank has M1 and M2 rails along its rows and M5 and M6 straps, and its M6
straps are its supply pins. The SRAMs' M4 supply pins join the M5 straps. The
top adds M1 and M2 rails and M5 and M6 straps in the spine, the margins and the
channels, and an M8 and M9 mesh over the whole die, joined to the banks' M6
pins through M7. The supply is modelled as a bump array on M9 at about 40 um
pitch.

The bumps alternate between the nets, so the bumps of one net stand 80 um
apart along each column, and most of the top's drop lies in spreading their
current over M9. The mesh is therefore as wide and dense as the spacing rules
for wide metal allow: 1.8 um straps at 8 um pitch on M9, which keeps a strap
under every bump column, and 1.8 um straps at 6 um pitch on M8. Over each bank
the top has M7 straps of its own at 5.4 um pitch, with one pair astride the
bank's middle and none within 8 um of its pin edge, where the top's wires reach
the bank pins. Run R7 gives the drop by layer.


Sizes
=====

Bank
----

The bank's outline follows from its cells, its SRAMs and the 52% utilization
target. The floorplan step computes it in the order of the table and prints
the result. The cell area is that of the synthesized netlist with every flop
counted as its scan twin, grown by 7% for what placement, the clock tree and
hold repair add later. Placement adds about 4% and the tree and repair about
5% more, so 7% keeps both the placed and the routed utilization within two
points of the target. The hash regions' spares and the tap cells count as
cells. The core is then shaped to a height of 0.93 times its width and rounded
up to whole pairs of rows and whole sites.

=====================================================  =========================
Item                                                   Value (run R10)
=====================================================  =========================
Cells after scan, frozen netlist                       3,693 um2
Cells with 7% growth                                   3,952 um2
Spares of the hash regions, 9.2 + 13.4 um2             22.6 um2
Table SRAMs, 4 x 280.9 um2                             1,123.6 um2
Tap cells, about 2,180                                 63.6 um2
Core at 52%, 5,162 / 0.52                              9,926 um2
Core, rounded to rows and sites                        103.36 x 96.12 um
Outline with a ring of 1.08 um (four rows)             105.52 x 98.28 um
Outline area, goal at most 10,400 um2                  10,370 um2
Utilization placed, routed                             50.9%, 53.6%
=====================================================  =========================

Across the core's width, the SRAM band at the far edge takes a 1.08 um gap,
two columns of 8.36 um and a 10.8 um channel in front of each, 39.4 um in all,
and leaves about 64 um for the logic. The two SRAMs of a column and the
2.16 um gap between them are 69.4 um tall, centred in the 96.12 um core
height.

The pins use the upper 40% of the pin edge, from 57.0 um to 96.3 um above the
bank's lower edge. Section Spine and die shows why. The six pin groups share
the band by pin count, from the lanes at the top to the test pins at the
bottom.

Hash regions
------------

The mix and its inverse sit in two placement regions beside the bank pins,
``set_hash`` with the four mix instances of the input lanes and ``unhash``
with the six inverse instances, four in the drain and one in each table
pipeline. The later hash keeps the three rounds of 3-input XOR, so synthesis
of the new mix in place gives about the same area (63.0 um2 against 63.2 um2
in ``set_hash``, 70.9 um2 against 74.0 um2 in ``unhash``). Written out flat,
each output bit of the new mix takes up to 13 inputs where today's take 11,
324 two-input XOR terms against 252. Each region is therefore sized for its
synthesized cones with 25% more area, plus its spares, at 45% utilization.
The spares are weighted to the cells of the new mix: 12 XOR2 or XNOR2 cells
and three buffers per mix instance, and a few inverters and gates. A larger
share of spares would take the outline past its goal of 10,400 um2, so the
sites that the old cones free take the rest.

=====================================================  ============  ============
Item                                                   ``set_hash``  ``unhash``
=====================================================  ============  ============
Cones as synthesized                                   63.2 um2      74.0 um2
Cones with 25% growth                                  79.0 um2      92.5 um2
Spares (XOR2 and XNOR2, BUFx2, others)                 48, 12, 8     72, 18, 8
Spare area                                             9.2 um2       13.4 um2
Region at 45%, um                                      11.4 x 17.0   12.5 x 18.6
Cones as routed (run R10)                              69.2 um2      83.2 um2
Utilization as routed, cones and spares (run R10)      40.6%         41.5%
Free after the fillers and old cones leave (run R10)   184.4 um2     219.7 um2
=====================================================  ============  ============

The spares are counted in the bank's outline above.

Top
---

The top is planned at 36,000 cells, the synthesized count of its RTL (35,895
cells in run R9) rounded up to the next thousand. The first estimate of
16,000 did not count the queues that the bitmap and the merge need for four
banks at once. The bitmap judges the heads of four spill queues against a
16-entry filter per slot in every cycle, and combines spills in four
read-modify-write queues of 64-bit words. The merge keeps an 8-entry drain
FIFO of 42-bit words per bank, one for each drain credit.

The table gives each unit's cells from a synthesis that keeps every module
(``make synth-top-by-module``, run R9). Optimization stops at each module
border there, so its total is 618 cells above the flat count. Each unit's
figures are its own standard cells.

=================  ======  ======  ==========
Unit               Cells   Flops   Area um2
=================  ======  ======  ==========
``dlc_bitmap``     15,995  2,665   2,134
``dlc_merge``      7,394   1,665   1,007
``dlc_watermark``  4,131   691     549
``dlc_regs``       3,363   733     465
``dlc_xbar``       1,691   708     276
``dlc_round_tag``  1,600   168     202
``dlc_staging``    876     202     118
``dlc_list_out``   697     168     96
``dlc_ingest``     513     252     86
``dlc_reg_port``   193     61      28
other              60      16      4,136
by module          36,513  7,329   9,097
flat               35,895  7,329   9,071
=================  ======  ======  ==========

The other cells are the six SRAMs (688 um2 each by their Liberty area, four in
the bitmap and two in staging), the four banks as black boxes, the four reset
synchronizers, the clock gate and the top's own registers.

The ``cells`` values in the sign-off limits, 48,000 for the bank and 32,000
for the top, are the lock's size ceilings for synthesis, not the planned
sizes. Sign-off's size check allows 1.5 times each value. The planned sizes
are 24,000 for the bank and 36,000 for the top, and ``make counts`` compares
each level's synthesized count with them.

Spine and die
-------------

The die is built round the bank. Its width is two bank outlines, the spine and
the two margins, rounded up to the site grid. Its height is two bank outlines,
the channel and the two margins, rounded up to the row grid. The floorplan step
reads the bank's size from its abstract, so the die follows any change of the
bank.

The spine's width is set by its widest row, the bitmap block with a band on
each side for the registers at the bank pins. The bands are wide for routing
rather than for cells. The 160 lane wires to each bank run north to south in
them, and the crossbar registers, the drain and spill registers and their hold
buffers stand at the bank pins.

=====================================================  =========================
Item                                                   Value
=====================================================  =========================
Bitmap SRAM columns, 2 x 16.72 um                      33.4 um
Channel between the columns, for their pins            12.0 um
Bands beside the bank pins, 2 x 17.3 um                34.6 um
Spine width                                            80 um
Die width, 6 + 105.52 + 80 + 105.52 + 6                303.05 um (run R10)
Die height, 6 + 98.28 + 10.8 + 98.28 + 6               219.51 um (run R10)
Spine area, 80 x 219.51 um                             17,561 um2
Top cells and SRAMs as routed                          11,245 um2 (run R7)
Spine utilization, if the spine held them all          64%
=====================================================  =========================

The top's cells also stand in the margins and channels, so the spine's own
utilization is lower than the table's. The top has not been rebuilt on the
bank of run R10. Run R6 placed it on a bank of 105.25 x 98.28 um, in a die of
302.51 x 219.51 um.

Along the spine, the bitmap block is centred on the die's middle. Its two rows
of 42.0 um SRAMs and the 2.16 um gap between them span 66.7 um to 152.8 um.
The staging row stands 4.32 um below it, from 20.4 um to 62.4 um. The south
banks' pins start 6 + 57.0 = 63.0 um above the die's lower edge, just above
the staging row, so they face the bitmap block and its channel. This sets the
lower end of the bank's pin band at 0.58 of its height. The north end of the
spine, above 152.8 um, holds the ingest registers, round tag and watermarks,
and the south end, below 20.4 um, the register port.

Channels
--------

The east channel carries the 66 list-port wires from the spine to the east
pins. At one M4 track in two (0.096 um each) they need 6.3 um, and the 1.08 um
keep-out at each bank adds 2.2 um, 8.5 um in all. The channel is 10.8 um wide,
40 rows, which leaves 1.2 um to the specification's 12 um limit. The list
port's registers take the 8.64 um between the keep-outs. The west channel
carries no signals and has the same width, so the die stays a rectangle.

The banks are placed on the track grid, so the channel as placed is slightly
wider than set. Run R6 measured 10.97 um in both columns.


Clock tree
==========

The clock enters at the southwest corner, runs east in the south margin to the
spine and north up the spine to its centre, and branches there to the four
bank clock pins and the spine's regions. A bank's clock pin stands 71.3 um
above its lower edge, in the control group of its pins. Counted from the
branch point, 40 um across and up or down, the south banks' clock pins are
about 72 um away and the north banks' about 117 um. The far ends are the
northeast bank and the north ingest registers, each about 370 um of route from
the clock pin (run R10 outline).

The bank's tree is built inside the bank, and the top's tree treats each bank
clock pin as a sink with the bank's own insertion behind it, read from the
bank's timing view. Every top-level sink, SRAMs and crossbar registers
included, is balanced to the banks' internal arrival. A top sink near the
branch point would otherwise be clocked about 200 ps before the bank
registers across the crossbar from it. The top's tree bounds its own skew at
50 ps.

The project's insertion and skew script measured the flat routed design of
run R6 at SS. It takes each sink's arrival midway between its early and late
edge. A bank pin's arrival is the mean arrival of that bank's sinks in the
flat design less their mean arrival in the bank alone.

=====================================================  ========  ==================
Item                                                   Planned   Built (run R6)
=====================================================  ========  ==================
Clock pin to each bank clock pin                       300 ps    168 ps south,
                                                                 184 ps north
Bank clock pin to the bank's sinks, mean               200 ps    198 ps
Balance point, mean arrival of all 23,876 sinks        500 ps    377 ps
Top's own registers, mean                              500 ps    384 ps
Latest sink, late edge (insertion)                               427.9 ps
Skew of all sinks                                      50 ps     33.1 ps
Margin to the insertion limit of 600 ps                100 ps    172 ps
Margin to the skew limit of 100 ps                     50 ps     67 ps
=====================================================  ========  ==================

The tree reached the bank pins well inside the planned 300 ps, and nothing in
the flow delays it to the planned figure. The top's sinks were balanced to the
banks' sinks as planned, so the balance point moved down with the bank pins.
The north banks' pins stand about 44 um farther from the branch point than the
south banks', and their sinks are clocked about 16 ps later. At FF the latest
sink is at 250.0 ps and the skew is 25.6 ps. The Integration Notes, section
Clock, give each bank pin's arrival at both corners.


Port budgets
============

All port budgets count from the mean clock arrival at the registers, not from
the clock pin, because every register's clock arrives well after the pin
(377 ps on average at SS, run R6, against 500 ps planned).

Bank port budget
----------------

Both sides of every bank port are registered, so a crossing path runs from a
register beside the bank to a register inside it, or back. Its budget is split
at the bank pin. The table derives the bank's input and output delays at SS
with a 5% late derate, and at FF with a 5% early derate for hold. Cell figures
are from the ASAP7 Liberty for ``DFFHQNx1_ASAP7_75t_R``. Wire figures are
planned.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - Setup (SS)
     - Hold (FF)
   * - Period
     - 1,250 ps
     -
   * - Uncertainty
     - 40 ps
     - 10 ps
   * - Skew allowed between a top and a bank register
     - 50 ps
     - 50 ps
   * - Top register clock-to-output
     - 115 ps
     - 33 ps
   * - Top wire and buffer, register within 20 um of the pin
     - 60 ps
     - 0 ps
   * - Top register setup, hold
     - 20 ps
     - 5 ps
   * - **Bank input delay**, clock-to-output + wire + skew
     - **250 ps** (225)
     - **-20 ps** (33 - 50)
   * - Left inside the bank for pin to register, 1,250 - 40 - 250
     - 960 ps
     -
   * - **Bank output delay**, wire + setup + skew
     - **150 ps** (130)
     - **-60 ps** (-5 - 50)
   * - Left inside the bank for register to pin, 1,250 - 40 - 150
     - 1,060 ps
     -

The constraints give the outside more than it needs: 600 ps of each setup
budget, with -25 ps and -60 ps for hold. The bank then closes its short
registered port paths in 610 ps, and the top keeps 350 ps (input) and 450 ps
(output) over the derived need for the longest route in any of the four
placements. A negative minimum delay is taken up inside the bank. With the hold
uncertainty, the bank's shortest input path must take at least 35 ps, and its
shortest output path at least 70 ps, clock-to-output included. The setup budgets leave most of the period on both sides, because
the paths are short and the four placed contexts differ.

One bank constraint set must hold in all four placed contexts. The wire
allowance covers the longest path from a top register to a bank pin in any of
the four placements, mirrored or not, and the skew allowance covers the clock
arrival of each bank against its top-side registers. Flat timing with
extracted parasitics then checks every instance in place.

Top port budget
---------------

=====================  ========  ========================================
Port group             Budget    Inside, 1,250 - 40 - budget
=====================  ========  ========================================
``ing_*`` in and out   550 ps    660 ps
``list_*`` in and out  600 ps    610 ps
``reg_*``              4 ns      5.96 ns of the 10 ns ``reg_clk`` period
=====================  ========  ========================================

The list registers stand at the east pins. A list output leaves its register
about 115 ps after that register's clock and reaches the pin about 40 ps later.
Counted from the mean arrival, with the register at most 25 ps from the mean,
it arrives after about 180 ps against 610 ps. Counted from the clock pin, the
same output would arrive after about 535 ps with the built tree (run R6), and
after about 655 ps with the planned 500 ps of insertion, a miss of 45 ps. The
budget's reference point therefore matters and is set in the constraints.

The ingest registers stand at the north pins and ``ing_ready`` is driven from
one, so the ingest paths have the same shape and about 660 ps of room.


IR drop
=======

The drops of the two levels add, because a bank cell's supply passes through
the top's mesh to the bank's M6 pins and then through the bank's own straps and
rails. The 3% per rail is therefore shared: 2.0% for the top and 1.0% for a
bank, 14 mV and 7 mV at the nominal 0.7 V. The top takes the larger share
because its mesh carries the current of the whole die from the bumps, while a
bank grid carries one bank's current over less than 100 um. Each level's
sign-off checks its own share with 3 mW on each SRAM.


Threshold voltage
=================

Synthesis maps to RVT cells, and timing repair may use LVT and SLVT cells.
SLVT is held to at most 35% of the cells of each level. The paths that need it
are the T3 decision in each bank and the crossbar's steering, a minority of the
cells, so the limit leaves the repair room. The project's own check counts the
share on each placed level.


Verification
============

The Interface and a Python reference model come before the RTL. The
self-checking top-level testbench is written from the Interface by an author
other than the RTL's. Its runs are named by ``+test=`` and listed in the
Design Review where they cover a case. The ``workload`` run measures the
throughput and gives the switching activity for power.

Two small Murphi models are planned before the bank and round RTL: one of the
round, record and drain messages, and one of the table pipeline cycle by cycle
with the combining buffer, its forwarding and the drain. Their findings, what
they leave out, and the decisions they forced will be recorded here, and each
counterexample becomes a bench run.


RTL freeze
==========

The RTL is frozen at commit 48d86e5, after the first full pass through
sign-off at both levels. From then on an RTL change needs a reason from a
report, a review or a failing test, and its commit message names it. The
hash change is made as an ECO on the frozen design, as the integration notes
describe. Four commits have changed it since. Commit 5d511fc names the
sign-off report line that called for it, and commits 3327c0d and 54326d1
remove logic that serves no function from the bitmap and the merge (run R9).

Commit 0c67aa1 mends two faults of the top that the bench steps
``walk_order`` and ``arm_reset`` find. A walk word of the bitmap merges only
into a pending read-modify-write with no walk word behind it, because a walk
word that merged ahead of its SRAM's previous, still waiting walk word was
written first, and the two words' regions were sent under each other's index.
``ARM``'s round loads only while the register handshake is not in reset,
because a register reset in the cycle that executes an arm write loaded the
round without performing the arm. Both mends lie in the top, so the banks do
not change.

As built
========

The frozen design was built to GDS at both levels (run R6 in ``runs/``), and
the bank was built again with its hash regions sized for the later hash (run
R10) and at 6% placement growth (run R11). Every top was laid out again from
the mended RTL in run R23 (section RTL freeze). The sections above give the
figures of the run they name. This section lists what differs from the first
plan and why.

=====================================  ===============  ==========================
Item                                   First plan       Built
=====================================  ===============  ==========================
Bank cells, after scan and growth      3,100 um2        3,952 um2 (run R6)
Bank outline                           96.5 x 88.0 um   105.25 x 98.28 um (run R6),
                                                        105.52 x 98.28 um (run R10),
                                                        105.35 x 98.28 um (run R14)
Die                                    285 x 198 um     302.51 x 219.51 um (run R6),
                                                        302.72 x 219.51 um (run R14)
Clock insertion over both levels       600 ps at most   431.8 ps at SS (run R14)
Channel between the banks of a column  10 um            10.8 um, 10.97 um placed
                                                        (run R6)
Balance point of the clock             500 ps           377 ps (run R6)
=====================================  ===============  ==========================

The first plan counted 24,000 cells at about 0.13 um2 each. After scan
insertion and the 7% growth the bank's cells average about 0.165 um2, so the
outline and with it the die grew. Run R10 added the spares of the hash
regions. The channel was set to a whole number of rows, 40, and the banks
snap to the track grid when they are placed. The bitmap columns keep 12 um
between them for their pins, so each band beside the bank pins is 17.3 um
wide rather than 18 um. The bank pins moved to the upper part of the pin edge
so that no south bank pin faces a staging SRAM, and the clock pins moved with
them. The clock tree reached the bank pins faster than planned, so the whole
tree balanced about 120 ps earlier. The merge settled near the staging SRAMs
that it writes, not at the east channel's height, since its logic is not
fenced.

The top's routed database passes one more stage before its final one, a fix
stage on the extracted wires. Hold repair at the tree and global-route stages
had padded both branches of ``list_ready`` with five to seven hold buffers,
about 190 ps at SS, while the routed hold slack behind them was +75 ps at FF;
the list port's paths then met setup by only +0.8 ps in the top's own timing
and missed it by 15.1 ps in flat timing (run R11). The stage takes out hold
buffers on paths under 50 ps of setup slack only where at least 30 ps of hold
slack stays behind them, and routes the merged nets again. In run R13 it took
out four buffers and rerouted one net, and flat timing over both levels met
setup by 35.7 ps.

Hash ECO
========

After trace analysis the set-index mix is replaced on the signed-off design.
The new mix keeps the structure, split and latency of the first. It runs three
XOR-rotate rounds on the two 18-bit halves of frame bits 39:4 (``L`` from key
bits 37:20, ``R`` from key bits 19:2), takes the set index from ``R2[7:0]``
and the tag from ``{L1, R2[17:8], key[1:0]}``. Only the rotations change, with
``rotl`` an 18-bit left rotation:

.. code-block:: text

   R1 = R  ^ rotl(L, 4)  ^ rotl(L, 11)
   L1 = L  ^ rotl(R1, 6) ^ rotl(R1, 15)
   R2 = R1 ^ rotl(L1, 2) ^ rotl(L1, 9)

Each round changes one half by a function of the other, so the inverse undoes
the rounds in reverse order with the same rotations, and bank, set and tag
still identify the frame. The bank select fold, the 64 KB group property and
the ports of ``dlc_set_hash`` and ``dlc_unhash`` do not change. The mix stays
in the four lanes of ``dlc_bank_in`` at E4. The inverse has six instances,
four in ``dlc_drain`` and one in each table pipeline, where it rebuilds the
region of a spill. All six must take the new rotations. A table pipeline with
the old inverse would turn region 0x91 of frame 0x1_2345 into a region above
64 GB and drop it.

These examples are computed from the new mix with the reference model. The
set index of every other frame changes in the same way, so the order of run
words in a round differs between the parts.

================  ====  =========  ==========  ============
Frame             Bank  Old set    New set     New tag
================  ====  =========  ==========  ============
0x00_0000_0010    1     0x41       0x41        0x0804_0A04
0x00_0000_0020    2     0x82       0x83        0x1008_0408
0x00_0000_1000    1     0x01       0xA0        0x0402_0504
0x00_0001_2345    1     0x27       0x6D        0x28F4_7281
0x12_3456_789A    1     0xF6       0x82        0x026E_68D6
================  ====  =========  ==========  ============

Software tells the parts apart by the revision field of ``ID``. Revision 0x01
carries the first mix and revision 0x02 the new one. The revision is built
from tie cells, so the top's ECO changes only those cells.

The frozen RTL and scripts stay as they are, so that ``make`` still rebuilds
the frozen database. The RTL, model, bench and test changes are one patch,
``eco/hash_eco.patch``, which ``make`` applies to a copy of the sources before
it synthesizes and simulates the changed design (``eco/README.rst``). The
layout ECO replaces the cells of the mix and its inverse inside their fences
and keeps the outline, pins and abstract. Each changed level has its own
sign-off configuration, ``signoff/dlc_bank_eco.toml`` and
``signoff/dlc_top_eco.toml``, with the locked limits of the frozen level.

Speed grade 900 MHz
===================

The 900 MHz grade is the ECO'd design (the new set-index hash) implemented
again with ``clk`` at 1.111 ns, as levels ``dlc_bank_900`` (placed four
times) and ``dlc_top_900``. Its top is revision 0x03, which adds ``FLAGS``
bit 6 (section Revision 0x03). The grade is a drop-in for the card. Its bank
abstract has the 800 MHz outline, pins and pin layers, and its top the same
die, pins and bank and SRAM places (``make check-dropin``). Both grades build
from one commit, and ``make grade`` builds the 900 MHz levels into
``build/dlc_bank_900`` and ``build/dlc_top_900``. No RTL changed for the
grade's timing.

Budgets
-------

The card's neighbours do not get faster with the core clock, so the top's
port budgets stay the card's: 550 ps for ingest, 600 ps for the list port and
4 ns for the register port, each way, counted from the mean clock arrival.
What is left inside shrinks by the 139 ps of the period.

=====================  ========  ========================================
Port group             Budget    Inside, 1,111 - 40 - budget
=====================  ========  ========================================
``ing_*`` in and out   550 ps    521 ps
``list_*`` in and out  600 ps    471 ps
``reg_*``              4 ns      5.96 ns of the 10 ns ``reg_clk`` period
=====================  ========  ========================================

The resets' and the crossings' ``set_max_delay`` bounds take the grade's
period, 1,111 ps, and the constraints take all of these from ``DLC_GRADE``
(800 by default). Scan shift stays at 10 ns.

Bank port budget at 1.111 ns
----------------------------

At 800 MHz the bank's budgets were planned before layout (section Bank port
budget). At 1.111 ns they are read from the four placed contexts instead.
``scripts/bank_contexts.tcl`` times both levels flat, with each level's
extracted wires, and turns the timing at each bank instance's pins into the
input and output delays that the bank's constraints would need to stand for
that context, counted from the mean clock arrival at the instance's
registers: at SS the latest input arrival and the earliest required time of
an output, at FF the earliest arrival and the latest hold requirement. The
scan inputs are read apart, since in functional mode the top's chains reach
them from the top's scan ports, whose 600 ps budget and route across the die
put them about 350 ps after the functional inputs.

The budgets come from the contexts of three builds: run R17's second layout,
the first layout of run R18 (which had trial budgets of 475 ps, 525 ps and
825 ps), and the first layout of run R21, whose new netlist, spare islands and
kept nets moved the top's placement. Each setup budget is the latest context
rounded up to 25 ps with at least 20 ps to spare for the top. The functional
hold budgets stay the 800 MHz ones, which the contexts of runs R17 and R18
exceed by more than 35 ps. The scan inputs' window is narrow: with a hold
budget of -25 ps the bank padded each scan input with seven or eight hold
buffers, and its scan-in paths met setup by only +6.4 ps (flow timing) with
an 800 ps budget. Their hold budget is therefore the earliest context less
17 ps, -10 ps.

=========================  ============  ============  =========
Figure, ps                 Runs R17,     Run R21,      Budget
                           R18           first layout
=========================  ============  ============  =========
Functional input, SS       400.2         475.7         500
Functional output, SS      455.1         514.8         550
Scan input, SS             775.7         798.6         825
Functional input, FF       14.3                        -25
Functional output, FF      3.9                         -60
Scan input, FF             7.1                         -10
=========================  ============  ============  =========

The table gives the latest context at SS and the earliest at FF. Run R21's
first layout needed more than the budgets derived before it, 450 ps for an
input and 500 ps for an output, in two contexts. These were ``u_bank_sw`` for
its input ``rec_valid[2]``, whose crossbar register stood about 70 um north
of the bank's pins, and ``u_bank_se`` for its output ``spill_valid``. Only
the setup budgets were derived again from it.

The bank then has 1,111 - 40 - 500 = 571 ps for a registered input path,
521 ps for an output path and 246 ps for a scan input in functional mode. Its
worst setup path is such a scan input, which meets setup by +13.1 ps in
sign-off (runs R21 and R22). ``make checks-900`` runs the same script on the
final assembly and fails where a context needs more than its budget
(``check-contexts``). On the current layout the least margins to the budgets
are 54.4 ps for setup and 21.8 ps for hold, both at a scan input
(run R23). One bank constraint set must hold in all four contexts, and no
useful skew is taken at the bank pins.

What the implementation changed, and why
-----------------------------------------

The grade's own setup files (``flow/dlc_bank_900``, ``flow/dlc_top_900``)
take the 800 MHz files and change only the following. Shared scripts have
hooks that only these files set. ``make check-800-defs`` compares the four
800 MHz final DEFs with the sums of run R23 (``runs/r23_final_defs.sha256``),
which for the banks are those of release 1.0.1, so a change of a shared file
that moves the 800 MHz grade fails it.

* Pins and outline. Each floorplan copies every pin from the 800 MHz
  floorplan's DEF, and the bank keeps the 800 MHz core size, so that the
  grade is a drop-in.
* Setup repair under the functional constraints. The flow leaves
  ``scan_en`` and ``test_mode`` free, so that shift paths get hold repair.
  With them free, the constraints time paths from ``test_mode`` to
  ``scan_out`` between ports that miss by about 4 ns. At 800 MHz the margin
  hid it; at 1.111 ns setup repair took its target for out of reach and
  stopped early, and the top missed by 157.5 ps in the bitmap's filter and
  absorb paths (run R17, first layout). The grade repairs setup with the test
  inputs held, and hold with them free, at high effort and closing the ends
  within reach.
* The top's fix stage. Hold repair pads the ``list_ready`` input, whose
  600 ps budget leaves its registers the least room, for its shortest loads.
  The fix stage takes hold buffers out where at least 30 ps of hold slack
  stays. For the grade it also leaves out of its reckoning the buffers that
  the repair would refuse to take out (those that drive a port buffer), so
  that none is counted as gone ahead of another, and it may move a
  setup-critical load ahead of kept buffers where that load's own hold slack
  allows. Where two hold buffers in a row behind a port are both taken out,
  the first one's net joins the second one's, and the stage passes the first
  one by.
* The bank's port budgets, as above.

Clock tree balance points were left as built. The bank grid keeps its
800 MHz straps, since the bank's static drop, 0.92% on VDD (run R21), is
within its 1.0% share.


Spare cells and a metal-only ECO
================================

The 900 MHz grade has spare cells over both of its levels, so that a
functional change to it can be made in metal alone. Its top is revision 0x03,
synthesized and laid out from its sources, so every spare island of both
levels is free. The 800 MHz grade keeps only the hash regions' spares.

Release 1.2 made revision 0x03 as a metal-only change of the revision 0x02
top, the level ``dlc_top_900_metal``. A metal-only change belongs to the
layout that it was drawn for, and the grade's top is laid out from the mended
RTL (section RTL freeze), so every one of its masks differs from that layout.
The metal level is therefore outside the build and CI. Its flow stays in the
tree as a worked example of a metal-only change and runs at commit 26ab721
(section The metal-only change, revision 0x03).

Spare islands
-------------

A metal-only change can use only the cells that already stand in the base
layers. The spares therefore come in islands, each a small library of its
own: gates for a few terms of new logic, two flops for a new register stage,
and tie cells, so that the inputs of every spare are tied within the island
and a spare taken into use frees no long wire. Every island holds the same
cells, all RVT:

=========  ========================================  =====
Kind       Cell                                      Count
=========  ========================================  =====
``flop``   the level's most common scan flop after   2
           the scan swap (``SDFHx1_ASAP7_75t_R``)
``nand2``  ``NAND2x1_ASAP7_75t_R``                   2
``nor2``   ``NOR2x1_ASAP7_75t_R``                    2
``inv``    ``INVx1_ASAP7_75t_R``                     2
``aoi22``  ``AOI22x1_ASAP7_75t_R``                   1
``oai22``  ``OAI22x1_ASAP7_75t_R``                   1
``ao22``   ``AO22x1_ASAP7_75t_R``                    1
``xor2``   ``XOR2x1_ASAP7_75t_R``                    1
``buf``    ``BUFx2_ASAP7_75t_R``                     1
``tiehi``  ``TIEHIx1_ASAP7_75t_R``                   1
``tielo``  ``TIELOx1_ASAP7_75t_R``                   1
=========  ========================================  =====

That makes 15 cells and 1.93 um2 an island. The kit has no MUX2, so the AO22
takes its place, with the select's complement from an INV. The cells of
island *N* are named ``spare_island_N_<kind>_<k>``, with *k* from 0, and its
tie nets ``spare_island_N_high`` and ``spare_island_N_low``. A metal-only
stage finds the spares by these names and their cells, so they must not
change.

Inputs named B (``B``, ``B1``, ``B2``) are tied to the island's TIEHI and all
other inputs (``A``, ``A1``, ``A2`` and the flops' ``D``) to its TIELO, which
then drive 11 and 16 pins. Every spare output rests at a known value, which
keeps the four-state reset check clean: NAND2, INV, OAI22, AO22 and XOR2 high,
NOR2, AOI22 and BUF low.

The spare flops are sinks of the clock tree like any other register. Their
``CLK`` is on ``clk`` before the tree is built, so insertion and skew include
them, and their ``SE`` is on ``scan_en``. The flow stitches them into the
chains by location with the other flops, so that a flop taken into use stays
scanned. Their ``D`` is tied low and they have no reset, since a reset is
logic on ``D``, as in the RTL's synchronous resets.

Every cell should have spares within about 25 um, so that a change needs no
long wire to them. The register block (``u_regs``), the round tagger
(``u_round_tag``) and the list port (``u_list_out``) get more islands, since
they hold most of what software sees, and a change that software asks for is
likely to touch them. ``flow/lib/spare_islands.tcl`` places the islands after
global placement, when the logic has its places, and before the chains are
stitched. It reads the standard-cell area from the database: the rows, less
the macros with their 1.08 um halo, the placement blockages (the buffer
channels) and the fences (the hash regions, the input registers, the list and
register ports). No island stands on these. The script then takes these
steps:

#. It wants 1% of the level's logic cells in islands of 15.
#. It sets aside the focus islands, four at the register block and two each
   at the round tagger and the list port.
#. It lays a square grid over the core at the widest pitch, at most 35.4 um,
   whose tiles that are at least 40% logic number the remaining islands, and
   puts an island at the centroid of each such tile's logic.
#. It puts each focus island at the centroid of a sub-tile of half the pitch
   that holds many placed cells of its instance, at least a quarter pitch
   from the islands already there.
#. It adds islands where logic still lies farther than 25 um from one.

Logic is counted in bins of 5 um that hold a cell other than a buffer:
repeaters on long wires, such as those in the die's margins, are no place
for a change. Each island is laid out in three rows and legalized with the
rest by detailed placement. Its cells and tie nets are dont_touch, so repair
never resizes, removes or buffers them. The tree builder and the scan-enable
buffering still reconnect the spare flops' ``CLK`` and ``SE``.

The floorplan check holds each placed level to the islands: the mix, names,
ties and placement status of every island, the spare flops on ``clk``, 0.8% to
1.6% of the logic cells in islands, no island cell on a keep-out, at most
25 um from every row point of a bin that holds logic to the nearest island,
and, at the top, the focus instances' cells nearer an island on the mean than
the level's logic cells are (``make check-floorplan-900``, CI on the bank).
``make check-floorplan-bad-900`` takes the XOR2 out of one island of the bank,
and the check fails on it.

The table gives the bank's figures from run R23, whose bank layout is that of
release 1.2 byte for byte (runs R21 and R22).

==========================================  ==================
Figure                                      ``dlc_bank_900``
==========================================  ==================
Logic cells after global placement          25,071
Islands wanted, 1% in islands of 15         17
Grid pitch                                  22.4 um
Islands on the grid, at focus, for reach    18, 0, 1
Islands, spare cells                        19, 285
Spare cells among the placed logic cells    1.12%
Spare flops; flops a chain                  38; 520 or 521
Farthest row point with logic to an island  19.3 um
Bank utilization, placed and routed         51.1%, 53.2%
==========================================  ==================

The bank's routed utilization, spares included, is within the 52% target's
two points. The SRAM read registers in the buffer channels in front of the
SRAMs, where no island may go, lie up to about 36 um from an island. The top
has 34 islands and 510 spare cells, 1.32% of its 38,757 logic cells, and its
farthest row point with logic lies 21.9 um from an island (run R23). Its
placement is legalized once before the islands are placed
(``spare_island_legalize_first``), because global placement leaves cells over
the banks that legalization then moves far. At both levels the reach is
measured from the rows that hold logic, so cells in the buffer channels and
buffers in the die's margins can lie farther from an island.

Revision 0x03
-------------

Revision 0x03 adds ``FLAGS`` bit 6, set when a page record of a disabled
source is accepted (Interface, section Registers), and ``ID`` reads
0x444C_4303. The change is a patch over the grade's sources,
``eco/flag_eco.patch`` for the RTL and the model, with
``eco/flag_bench.patch`` for the bench. The tagger registers the
disabled-source term at E1, as it does ``e1_late``, and the flag takes it at
the next edge. The change lies in the top alone, so the grade's top is
synthesized from the patched copy and laid out by the grade's flow with its
spare islands, and its bank from the copy without the patch. The project's
checks on the grade's assembly expect ``ID`` 0x444C_4303.

Nets kept for the change
------------------------

A gate patch in metal must connect to nets that the base netlist has under
known names. Synthesis merges most of the logic that a change reads into
larger cells, so the grade's sources keep, through ``eco/grade_hooks.patch``,
the signals that the revision 0x03 change reads as nets, with no change of
function:

* the round tagger's per-lane enable select ``lane_enabled`` and page term
  ``lane_page``
* the ``FLAGS`` address decode ``flags_select`` and its write strobe
  ``flags_write``
* the register block's read value ``read_value``, before its holding register

Register outputs keep their names anyway, such as ``access_wdata`` and the
core reset synchronizer.

A branch that a change adds on M2 to M4 joins a net's wires without moving
them only where those wires lie on M2 to M4 too. Otherwise the router takes
the net up again on the patch's layers, and the masks above change. The grade
top's routing steps therefore keep these nets, the ``access_wdata``
registers' outputs and every net of the core reset's buffer tree on M2 to M4
(``eco_hook_nets`` in ``flow/dlc_top_900/route.tcl``,
``flow/lib/eco_hooks.tcl``).

The metal-only change, revision 0x03
------------------------------------

Release 1.2 made revision 0x03 in metal alone, on the revision 0x02 top of
its own layout, as level ``dlc_top_900_metal``. At commit 26ab721, whose
Makefile includes ``flow/metal.mk``, ``make metal`` builds that level, ``make
signoff-metal`` signs it off, and ``make checks-metal`` runs the project's
checks on its assembly. Runs R21 and R22 built it and signed it off. The tree
keeps ``flow/metal.mk``, the stage's scripts (``flow/lib/metal_eco.tcl``,
``flow/lib/metal_masks.py``, ``flow/lib/metal_picture.tcl``), the gate patch
``eco/flag_gates.tcl`` and the level's setup files, design file and sign-off
configuration, but the build does not use them, and neither the release nor
CI names the level.

Two separate syntheses differ by hundreds of cells, so the gate patch is
written by hand on the base netlist's nets (``eco/flag_gates.tcl``), with
island cells only. Every flop of the kit drives its complement, so the patch
works with the complements of the registers it reads and makes.

=================  =====  ==========================================================
Gate               Cell   Function
=================  =====  ==========================================================
``enabled_n_0-3``  INV    complement of each lane's enable select
``none_01``        AOI22  no disabled-source page on lanes 0 and 1
``none_23``        AOI22  no disabled-source page on lanes 2 and 3
``disabled_next``  AOI22  not reset, and a disabled-source page on any lane
``disabled``       flop   the E1 stage of the term
``wdata_6``        INV    ``access_wdata[6]`` from its register's complement output
``flag_clear``     AO22   the flag is clear, or a write of 1 to ``FLAGS`` bit 6
``flag_next``      AOI22  not reset, and the E1 term or the flag kept
``flag``           flop   ``FLAGS`` bit 6
``flag_value``     INV    the flag from its flop's complement output
``read_6_value``   AO22   the read value's bit 6, or the flag where ``FLAGS`` is read
=================  =====  ==========================================================

That is 12 gates and 2 flops, in the budget of about two flops and fourteen
gates. The readers of ``read_value[6]`` move to the new term, and the readers
of the revision's bit 0 move from its TIELO net to the TIEHI net of bit 1,
which makes the revision 0x03.

The stage (``flow/lib/metal_eco.tcl``, ``make metal``) reads the routed
revision 0x02 ``dlc_top_900`` and changes only connections and wires:

#. It finds each net of the patch by name or by the pin that drives it.
   The reset may be taken from any net of its buffer tree.
#. It takes for each gate the free spare of its kind that adds the least
   wire to its connections, and chooses each again twice once all are placed.
#. It moves the spares' pins from their island ties to the patch's nets and
   moves the readers.
#. It routes only the changed nets, kept to M2 to M4. Every other signal net
   keeps its wires, since the router moves sound wires to make way unless
   their nets come first.
#. It fails on any router violation, and reports each spare it took, each net
   it changed, and the masks that the wires changed on
   (``metal_eco.rpt``, ``metal_masks.rpt``).

Every base layer stays, and so do M5 to M9 and the vias from V4 up. The
change draws wires on M2 to M4 and vias on V1 to V3, and no wire on M1. M1
is still left out of the kept layers, for one reason: a branch that lands on
a cell pin needs a V1 via, and a tie net that loses a pin loses one, and the
via's enclosure on M1, which lies on the pin's own M1 shape, counts as an M1
shape in the sign-off's frozen check. Its first run with M1 kept failed on 36
changes on M1 (run R21), and the stage's mask report of the same layout shows
no difference on M1 but V1 vias (64 added, 55 removed). The sign-off's frozen
check of ``dlc_top_900_metal`` holds the cells, places, fill, clock tree, pins
and outline, and the wires and vias of M5 to M9 and V4 to V9, against the
routed ``dlc_top_900``. Equivalence is against the resynthesized patched RTL.

Because the base layers cannot change once the base is signed off, ``make
metal-reach`` runs the stage's first two steps on the routed base before its
sign-off. It fails where a net of the patch is missing, where such a net has
wire above M4, or where a gate's spare adds more than 40 um of wire over the
least that any pin of its nets would. ``make metal-reach-bad`` gives it a
patch that reads a net the base does not have, and it fails. The patch fits
only the layout that it was drawn for. On another layout of the top the
islands and the nets stand elsewhere, and the reach check fails on it.

A path through spares that misses setup is mended by nearer spares or a
second spare buffer, never by a base-layer change.

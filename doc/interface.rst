=======================
LenaDelta-DLC Interface
=======================

LenaDelta-DLC consolidates the dirty-page log of a live migration. Logging
sources send 64-bit records on four ingest ports, up to one record per port per
cycle. The engine tags each record with its migration round, drops repeats and
keeps one set of pages for each round, with two rounds in flight. When a round
completes, the engine sends that round's pages out of the list port as 2 MB
regions and as runs of up to 16 pages. Software opens rounds and reads status
through the register port.

This document specifies what you see at the ports and registers of
``dlc_top``. You can write a testbench from it without the RTL. Where an
outcome depends on internal timing, the document says which outcomes are
correct and which one is guaranteed.


Ports
=====

Every input is sampled at the rising edge of its clock, and every output
changes only after a rising edge of its clock. No output depends
combinationally on an input.

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 10 58

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 800 MHz (1.25 ns).
   * - ``rst_n``
     - in
     - 1
     - none
     - Core reset, active low.
   * - ``ing_valid``
     - in
     - 4
     - ``clk``
     - Bit *p* offers a record on ingest port *p*.
   * - ``ing_ready``
     - out
     - 4
     - ``clk``
     - Bit *p* accepts the record on port *p*. All four bits carry one value.
   * - ``ing_record``
     - in
     - 256
     - ``clk``
     - Record of port *p* in bits 64\ *p*\ +63 to 64\ *p*.
   * - ``list_valid``
     - out
     - 1
     - ``clk``
     - A list word is offered.
   * - ``list_ready``
     - in
     - 1
     - ``clk``
     - The receiver takes the word.
   * - ``list_data``
     - out
     - 64
     - ``clk``
     - List word.
   * - ``reg_clk``
     - in
     - 1
     -
     - Register-port clock, 100 MHz (10 ns), asynchronous to ``clk``.
   * - ``reg_rst_n``
     - in
     - 1
     - none
     - Register-port reset, active low.
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - Access request.
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write, 0 for a read.
   * - ``reg_addr``
     - in
     - 8
     - ``reg_clk``
     - Register word index.
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - Write data.
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - Access done.
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - Read data, valid while ``reg_ack`` is high after a read.
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable. Hold low in functional operation.
   * - ``test_mode``
     - in
     - 1
     -
     - Scan test. Hold low in functional operation.
   * - ``scan_in``
     - in
     - 40
     -
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 40
     -
     - Scan chain outputs.

The chains, the shift mode and the port timing are given in the Plan, sections
Scan and Port budgets.


Log records
===========

==========  ==========  ==============================================
Bits        Field       Meaning
==========  ==========  ==============================================
39:0        frame       4 KB page frame number
43:40       source      logging source, 0 to 15
59:44       sequence    sequence number of the source, modulo 2\ :sup:`16`
62:60       reserved    ignored
63          marker      1: advance the watermark and log no page
==========  ==========  ==============================================

A page record (marker 0) logs the page ``frame``. Any 40-bit frame is
accepted. A marker record advances its source's watermark exactly as a page
record does, and its frame is ignored.

Records of one source that are accepted in the same cycle are taken in port
order, port 0 first, and the rest of this document calls that the lane order.
Each record's sequence must not be before that of the previous record of its
source (section Cuts and the before rule). A source therefore steps forward by
0 to 32,768, modulo 2\ :sup:`16`, and may skip numbers.


Ingest ports
============

A record is accepted at a rising ``clk`` edge at which ``ing_valid[p]`` and
``ing_ready[p]`` are both high. The engine sets no rule on ``ing_valid``. You
may raise or drop it in any cycle, and a record offered while ``ing_ready`` is
low is not taken.

``ing_ready`` is registered. At every edge the engine sets it for the next
cycle, high only when both of these hold:

* the core is out of reset and the clear of the tables and the bitmap after
  reset has ended
* every bank holds at least eight uncommitted credits, counted after the
  debits made at this edge.

Each bank has 44 credits, one for each record that its input FIFO (16) and
combining buffer (28) can hold. A record takes a credit from its bank at the
edge after its acceptance, when it is tagged and steered, and gives it back
when it leaves the bank's storage: at once for a dropped repeat, or when the
combining buffer's head passes its slot after issue to the table, at most two
slots per cycle.
Without contention a credit is held for about eight cycles. The records
accepted at the edge that sets ``ing_ready`` and at the following edge are not
yet debited. They are at most eight to one bank, and the threshold of eight
covers them, so no bank can overflow.

You cannot see the credit counts, so you cannot predict ``ing_ready`` in every
cycle. You can rely on these rules:

* ``ing_ready`` is low in reset and during the clear, and equal on all four
  ports
* every accepted record is logged, except after a core reset and in the
  64 GB case described under Page placement
* under the sustained workload described under Throughput, ``ing_ready`` stays
  high.


Rounds
======

Round numbers and slots
-----------------------

Rounds are numbered modulo 2\ :sup:`16`. A round is held in slot *N* mod 2. At
most two rounds are open. The newest round takes new records. After an arm, the
previous round is the older round and is closing, and it takes only the
records that belong before the cuts. After a core reset, round 0 is open in
slot 0 and no round is closing.

Cuts and the before rule
------------------------

Each source *s* has a staging cut, written in ``CUT[s]``, and an active cut,
copied from the staging cut by an accepted arm. A sequence *q* is before a cut
*c* when

.. code-block:: text

   d = (c - q) mod 65536
   q is before c  when  1 <= d <= 32767

Otherwise *q* has reached *c*. A sequence equal to the cut has reached it, so
the record that carries the cut is the first one of the newer round.

Watermarks and passed flags
---------------------------

Each source has a watermark, the sequence of the latest record (page or
marker) accepted from it, and a valid bit that its first record after a core
reset sets. Records of disabled sources update the watermark too. Within one
cycle the records of a source update its watermark in lane order.

While a round is closing, each source has a passed flag. The flag is set at the
edge at which the source's valid watermark has reached its active cut, and at
once while the source is disabled in ``SRC_ENABLE``. It then stays set until
the next accepted arm, even if a later record moves the watermark back before
the cut or the source is enabled again. An accepted arm clears every flag and
evaluates it again against the new cuts, so a watermark already at its new cut,
or a disabled source, passes at the arm. While no round is closing, the flags
are not used and the passed bit in ``WATERMARK`` has no specified value.

An enabled source whose watermark is not valid never passes. It holds the
round open until it sends a record that reaches its cut or you disable it.

Tagging
-------

A record is tagged at the edge after its acceptance. It goes to the older
round only when all of these hold:

* a round is closing
* its source is enabled
* its source has not passed, counting passes made by records in lower lanes of
  the same cycle
* its sequence is before the source's active cut.

Every other record goes to the newest round, the records of disabled sources
included.

A page record is late when a round is closing, its source is enabled and has
already passed, and its sequence is before the active cut. A late record is
logged in the newest round, so no page is lost. ``CNT_LATE`` counts it and
``FLAGS`` bit 5 is set. Markers and records of disabled sources are never
late: a marker logs no page, and a disabled source belongs to the newest round
by rule.

On revision 0x03, a page record of a source whose ``SRC_ENABLE`` bit is clear
at the record's tagging edge sets ``FLAGS`` bit 6. The bit is taken as it
stands just before that edge, as for the tag, so a write to ``SRC_ENABLE`` that
takes effect at the tagging edge applies only to later records. The record is
logged in the newest round as usual, and a marker never sets the flag. The flag
is set at the edge after the tagging edge, the second edge after the record's
acceptance, and a read that takes effect at any later edge returns it.


Arming a round
--------------

You open round *N* by writing the 16 ``CUT`` registers and then writing *N*
to ``ARM``. The engine checks the request in this order and takes the first
row that applies.

.. list-table::
   :header-rows: 1
   :widths: 6 44 10 10 30

   * - Step
     - Condition
     - Result
     - Flag
     - Effect
   * - 1
     - *N* equals the newest open round
     - 2
     - none
     - none
   * - 2
     - a round is closing or a drain is in progress
     - 3
     - bit 0
     - refused
   * - 3
     - not all 16 ``CUT`` registers written since the last core reset
     - 4
     - bit 1
     - refused
   * - 4
     - *N* differs from the newest open round plus 1, modulo 2\ :sup:`16`
     - 5
     - bit 2
     - refused
   * - 5
     - an enabled source with a valid watermark *w* has
       (cut − *w*) mod 65536 > 32768, using its staging cut
     - 6
     - bit 3
     - refused
   * - 6
     - otherwise
     - 1
     - none
     - armed

An accepted arm makes the newest round the older, closing round, opens round
*N* in slot *N* mod 2, copies the staging cuts to the active cuts and clears and
re-evaluates the passed flags, all at one edge.

Step 5 refuses a cut more than 2\ :sup:`15` ahead of the watermark. In modular
terms that is also a cut the watermark has already gone past, whose later
records were logged in the previous round. A cut equal to the watermark is
accepted, and that source passes at the arm.

The ``CUT`` registers are staging only. A write to a cut while a round is
closing changes nothing until the next accepted arm. The staging values stay
after an arm, so an arm without new writes uses them again.

Completion
----------

Each slot has an in-flight count. It rises by one for every page record tagged
to the slot and falls by one where the record finally lands: dropped as a
repeat, found or written in a table, dropped by a spill filter, written to the
region bitmap, or dropped at or above 64 GB. Markers are not counted.

The closing round completes at the first edge at which all three hold:

* every source has passed
* at least 10 cycles have passed since the last passed flag was set
* the older slot's in-flight count is zero.

A record reaches its table within 10 cycles of its acceptance when nothing
contends, and the count covers contention and spills. You cannot see the
count, but you can see its effect. The bank reports a record's landing three
cycles after the table decision, so the count falls at E12. A page record of
the older round that is accepted, uncontended, in the cycle of the last pass
therefore delays completion, and every later word of the round, by exactly one
cycle against the same round without that record. A record that took longer
than 10 cycles to reach its table would delay it by more. You can also check
that every page record tagged to the older round is in that round's output,
and that completion never comes less than 10 cycles after the last pass.

At completion the older slot starts to drain and ``STATUS`` shows the drain in
progress. The drain ends when the round's end-of-round word is transferred at
the list port. From then on one round is open and an arm can succeed again.
Ingest goes on throughout, and its records are logged in the newest round.


Page placement
==============

Each page is stored in one of four banks, in one set of that bank's table. The
bank, set and tag follow from the frame alone, bit for bit as below. You need
them to predict the order of run words and which pages can spill.

.. code-block:: text

   key    = frame[39:2]                                  38 bits
   g(key) = XOR of key[2i+1:2i] over i = 0 .. 18          2 bits
   bank   = frame[1:0] XOR g(key)

   x  = frame[39:4],  L = x[35:18],  R = x[17:0]
   rotl(v, n) is an 18-bit left rotate
   R1 = R  ^ rotl(L, r1)  ^ rotl(L, r2)
   L1 = L  ^ rotl(R1, r3) ^ rotl(R1, r4)
   R2 = R1 ^ rotl(L1, r5) ^ rotl(L1, r6)
   y  = {L1, R2}                                          36 bits

   set    = y[7:0]
   tag    = {y[35:8], frame[3:2]}                         30 bits
   region = frame[39:9]                                   2 MB region
   below 64 GB when frame[39:24] == 0, region index = frame[23:9]

The rotations depend on the part, which you can tell by the revision field of
``ID`` (bits 7:0). The hash ECO changed only the rotations. Revision 0x03
keeps the mix of revision 0x02, so the values given for 0x02 below hold for it
as well.

========  ======  ======  ======  ======  ======  ======
Revision  r1      r2      r3      r4      r5      r6
========  ======  ======  ======  ======  ======  ======
0x01      5       12      3       10      7       14
0x02      4       11      6       15      2       9
0x03      4       11      6       15      2       9
========  ======  ======  ======  ======  ======  ======

Bank 0 is ``u_bank_sw``, 1 ``u_bank_se``, 2 ``u_bank_nw`` and 3 ``u_bank_ne``.
The mix is invertible, and bank, set and tag together identify the frame. The
set depends only on frame bits 39:4, so the 16 pages of an aligned 64 KB group
share one set index. They spread over the four banks, four pages in each, one
for each value of frame bits 3:2.

These values are computed from the definitions above. The bank does not
depend on the revision.

================  ====  ==========  ============  ==========  ============
Frame             Bank  Set, 0x01   Tag, 0x01     Set, 0x02   Tag, 0x02
================  ====  ==========  ============  ==========  ============
0x00_0000_0000    0     0x00        0x0000_0000   0x00        0x0000_0000
0x00_0000_0001    1     0x00        0x0000_0000   0x00        0x0000_0000
0x00_0000_0010    1     0x41        0x0040_8010   0x41        0x0804_0A04
0x00_0000_0020    2     0x82        0x0081_0020   0x83        0x1008_0408
0x00_0000_1000    1     0x01        0x0080_1104   0xA0        0x0402_0504
0x00_0001_2345    1     0x27        0x041B_213D   0x6D        0x28F4_7281
0x12_3456_789A    1     0xF6        0x10DF_F10E   0x82        0x026E_68D6
0xFF_FFFF_FFFF    0     0xFF        0x3FFF_FFFF   0xFF        0x3FFF_FFFF
================  ====  ==========  ============  ==========  ============

Because the run words of a round follow the set index, revisions 0x01 and
0x02 send the same round in a different order. A round that logs only frames
0x20 and 0x1000 sends the run of 0x1000 first on revision 0x01 and the run of
0x20 first on revision 0x02.

Tables and spills
-----------------

Each bank's table has 256 sets of four ways. A way holds one page and a bit for
each slot, so a page logged in both open rounds takes one way. A record whose
page is already in its set sets its slot's bit. Otherwise it takes the
lowest-numbered free way, a way with neither slot bit set. When all four ways
hold other pages, the set is full and the record spills. Its 2 MB region is
marked in the region bitmap for its slot, and the page itself is not stored.
A drain clears its slot's bits, which frees every way that the other round does
not use.

A spilled page at or above 64 GB has no region. It is dropped and ``FLAGS``
bit 4 is set, so you know that the round's output is incomplete.
``CNT_ABOVE_64G`` counts these drops after the repeat filters, so one count can
stand for several pages of one region. Outside a core reset this is the only
way an accepted page can be lost.

The banks and the top drop a spill whose region they recently passed on for
the same slot. These filters are cleared for a slot when its round completes,
so a region that spills again in a later round of the same slot is marked
again.

Which records spill depends on the order in which a set receives its pages.
That order is the order of acceptance, and port order within one cycle,
because every queue on the way keeps its order and each table pipeline takes
its oldest record first. A set spills only when it already holds four other
pages of either open round. The one outcome that depends on internal timing is
a drain that frees ways while newer-round records of the same set reach their
table: a record may then find a way that the drain has just freed, or spill,
and both outcomes are correct. Outside that case the output is exactly
predictable.

Only a record that reaches its table after completion can meet the drain. At
most 43 records wait ahead of a record in its bank (44 credits), each table
pipeline takes one lookup per cycle, and the drain takes the slot of a waiting
lookup at most once in eight cycles. While its bank does not hold its lookups
for waiting spills (section Throughput and limits), a record therefore reaches
its table within 54 cycles of its acceptance, and a newer-round record
accepted at least 54 cycles before completion meets no drain. The wait for
spills has no bound: while other banks keep the region bitmap busy with new
regions, the spills of one bank can wait, and its lookups with them, for as
long as those spills go on, even below the spill limit.

Repeats
-------

A record whose page waits in the bank's combining buffer for the same round is
dropped as a repeat and counted in ``CNT_REPEATS``. Two records of one page for
one round accepted in the same cycle always make a repeat. The one in the
higher lane is dropped. A later twin is dropped only if the earlier one is
still waiting, which depends on load. ``CNT_REPEATS`` therefore lies between
the number of same-cycle repeats and the number of page records less the
number of distinct pages in each round. A repeat never changes the output.


Round output
============

List port
---------

A word is transferred at a rising ``clk`` edge at which ``list_valid`` and
``list_ready`` are both high. Once ``list_valid`` is high, it stays high and
``list_data`` stays unchanged until the word is transferred. ``list_valid`` may
be low between words. You may hold ``list_ready`` low for as long as you like.
No word is lost or repeated, and ingest goes on under its own ready rule.

List words
----------

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - [63:62]
     - Word
     - Fields
   * - ``00``
     - run
     - [51:16] group base, frame[39:4]. [15:0] page mask, bit *i* set when
       frame base × 16 + *i* is in the round.
   * - ``01``
     - region
     - [14:0] region index, frame[23:9]. The region holds frames
       index × 512 to index × 512 + 511.
   * - ``10``
     - end of round
     - [47:32] region words sent for the round, [31:16] run words sent,
       [15:0] round number.

Every other bit is zero. Type ``11`` is never sent.

Order of a round's words
------------------------

A round's output comes in this order:

#. one region word for every region marked in the round's slot, in ascending
   region index
#. the run words, in ascending set index from 0 to 255, and within one set
   index in ascending base, with exactly one word for each 64 KB group that has
   pages of the round in the tables (the four banks' pages of the group are
   combined)
#. one end-of-round word.

Each round's output ends with its end-of-round word before the next round's
output starts. A round without pages sends only its end-of-round word.

Every page logged in the round appears in a run word or in a region word, or
in both, except pages dropped at or above 64 GB. A run word holds only pages
logged in the round. A region word names only a region in which a page of the
round spilled, so it can cover pages that were not logged.

Drain time
----------

The end-of-round word is transferred no later than *T* cycles after
completion, counting only the cycles in which ``list_ready`` is high:

.. code-block:: text

   T = 1100 + R + 2 U + min(L + 176, 1792) + min(7 (S + 32), 7168)

   R   region words of the round
   U   run words of the round
   L   page records accepted from completion to the end-of-round word
   S   spills of the newer round's page records that the banks still hold at
       completion or accept from completion to the end-of-round word

With its table slots free, each bank walks its 256 sets at one set every four
cycles, two sets at a time through the table pipeline, the inverse mix and the
sort, and the constant 1,100 covers that walk and its start. Each region word
adds one list cycle ahead of the runs, each run word at most one merge step
and one cycle of the banks' word streams, and each lookup that takes the
walk's table slot one cycle, at most seven for each set because the drain
takes at least one slot in eight. The 176 counts the records that the four
banks may still hold at completion, 44 credits each.

The last term is the region walk's. It reads the bitmap's 1,024 words at one
word per cycle while no spill lands in the SRAM that it reads. A spill that
lands there takes that SRAM's slot first, so each spill can delay the walk,
by at most seven cycles, and no word waits longer than seven, because the walk
takes at least one slot in eight. The 32 counts the spills that the top may
hold at completion, seven for each bank and four on their way to the SRAMs.
Which records spill follows from the order of acceptance (section Tables and
spills), so you can count *S* from the records you send. Where a drain frees
ways while records of the newer round arrive, count every record that may
spill.


Registers
=========

Access protocol
---------------

The register port uses a four-phase handshake on ``reg_clk``:

#. You raise ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``,
   and keep all four stable until ``reg_ack`` rises.
#. The engine performs the access in the core and raises ``reg_ack``. For a
   read, ``reg_rdata`` is valid while ``reg_ack`` is high.
#. You drop ``reg_req``.
#. The engine drops ``reg_ack`` at the first ``reg_clk`` edge that samples
   ``reg_req`` low. You may start the next access once you see it low.

The access takes effect at one ``clk`` edge between the request and the
acknowledge. Outside a reset, ``reg_ack`` rises within 16 ``reg_clk`` cycles
of the edge that samples ``reg_req`` high.

Register map
------------

``reg_addr`` is a word index and data are 32 bits. A read of an unmapped
address returns zero. A write to an unmapped address or a read-only register
is ignored. Bits not listed read as zero and are ignored on write.

.. list-table::
   :header-rows: 1
   :widths: 12 16 8 14 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x444C_43\ *rr*
     - [31:8] 0x444C43. [7:0] revision *rr*, 0x01 before the hash ECO and
       0x02 after it. Revision 0x03, read as 0x444C_4303, is the 900 MHz
       part. It carries revision 0x02's mix and adds
       ``FLAGS`` bit 6. The revision names the set-index mix (section Page
       placement).
   * - 0x01
     - ``STATUS``
     - RO
     - 0
     - [15:0] newest open round. [16] a round is closing. [17] drain in
       progress. [18] clear after reset done. [19] all 16 cuts written since
       the last core reset.
   * - 0x02
     - ``SRC_ENABLE``
     - RW
     - 0xFFFF
     - [15:0] bit *s* enables source *s*. Takes effect at once.
   * - 0x03
     - ``ARM``
     - RW
     - 0
     - Write: [15:0] round number, an arm request. Read: [15:0] last
       requested round, [18:16] last result.
   * - 0x04
     - ``FLAGS``
     - RW1C
     - 0
     - Sticky flags, listed below. Writing 1 to a bit clears it.
   * - 0x10 + *s*
     - ``CUT[s]``
     - RW
     - 0
     - [15:0] staging cut of source *s*.
   * - 0x20 + *s*
     - ``WATERMARK[s]``
     - RO
     - 0
     - [15:0] watermark. [16] valid. [17] passed.
   * - 0x30 to 0x38
     - counters
     - RO
     - 0
     - Listed below.

The revision in ``ID`` tells you which set-index mix the engine carries, and
so the order of run words across sets, and whether ``FLAGS`` bit 6 is
implemented. Revisions 0x02 and 0x03 carry one mix and send a round's words in
the same order.

``STATUS`` bits 16 and 17 are never set together. Bit 16 is set from an
accepted arm to completion, and bit 17 from completion to the transfer of the
end-of-round word.

=====  ================================================
Code   Arm result
=====  ================================================
0      none since the last core reset
1      armed
2      already open
3      busy
4      cuts missing
5      wrong round
6      too far
=====  ================================================

=====  ================================================  =========
Bit    Flag                                              Revisions
=====  ================================================  =========
0      an arm was refused as busy                        all
1      an arm was refused with cuts missing              all
2      an arm was refused as the wrong round             all
3      an arm was refused as too far                     all
4      a spill at or above 64 GB was dropped             all
5      a late record was seen                            all
6      a page record of a disabled source was accepted   0x03
=====  ================================================  =========

Bit 6 reads 0 on revisions 0x01 and 0x02, where writing it has no effect. A
flag set in the same cycle as your write of 1 to it stays set, and a core
reset clears every flag.

=======  ==================  ================================================
Address  Counter             Counts
=======  ==================  ================================================
0x30     ``CNT_RECORDS``     page records accepted
0x31     ``CNT_MARKERS``     marker records accepted
0x32     ``CNT_REPEATS``     repeats dropped by the combining buffers
0x33     ``CNT_SPILLS``      spills leaving the banks
0x34     ``CNT_ABOVE_64G``   spills dropped at or above 64 GB
0x35     ``CNT_LATE``        late records
0x36     ``CNT_REGIONS``     region words sent
0x37     ``CNT_RUNS``        run words sent
0x38     ``CNT_ROUNDS``      rounds completed, as end-of-round words sent
=======  ==================  ================================================

Counters are 32 bits wide and wrap. Only a core reset clears them, and a read
never does. A word counts as sent when it is transferred at the list port.

A counter or flag that a record changes (``CNT_RECORDS``, ``CNT_MARKERS``,
``CNT_LATE`` and ``FLAGS`` bit 5) changes at the third ``clk`` edge after the
record's acceptance. ``CNT_REGIONS``, ``CNT_RUNS`` and ``CNT_ROUNDS`` count a
word at the second edge after its transfer, and ``STATUS`` bit 17 clears at
the first edge after the transfer of the end-of-round word. A read that takes
effect at a later edge sees the change, and a read at that edge or before does
not.

Every access is idempotent. Performed twice, it has the same effect as once,
with two exceptions that do no harm: a repeated arm reads back result 2, and a
repeated ``FLAGS`` clear also clears a flag set between the two.


Reset
=====

The engine has two reset domains. ``rst_n`` resets the core and the four banks
on ``clk``. ``reg_rst_n`` resets the register-port front end on ``reg_clk``.
Each pin may fall at any time. Each is synchronized in its own domain and also
into the other, so that either reset clears both sides of the register
handshake.

* Hold each pin low for at least 80 ns, with both clocks running.
* A domain is in reset from the third rising edge of its clock after its pin
  falls. Before that edge a port may still transfer.
* A domain leaves reset at the third rising edge of its clock after its pin
  rises. Its ports then behave as below.
* A second reset restarts the sequence. The state after a reset does not
  depend on the state before it.

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 28

   * - Port
     - ``rst_n`` alone
     - ``reg_rst_n`` alone
     - Both
   * - ``ing_ready``
     - Low from the third ``clk`` edge after the fall. After the rise it
       stays low during the clear, about 260 cycles, and rises within 300
       ``clk`` cycles of the rise.
     - Unaffected.
     - As for ``rst_n``.
   * - ``list_valid``
     - Low from the third ``clk`` edge after the fall. A word on offer at
       that edge is transferred if ``list_ready`` is high there, and dropped
       otherwise. The rest of that round's output is dropped.
     - Unaffected.
     - As for ``rst_n``.
   * - ``reg_ack``
     - Low from the third ``reg_clk`` edge after the fall until the third
       ``reg_clk`` edge after the rise.
     - Low from the third ``reg_clk`` edge after the fall until the third
       ``reg_clk`` edge after the rise.
     - Low until the third ``reg_clk`` edge after the later rise.

A core reset returns every register to its reset value, clears the tables, the
bitmap, the watermarks and the counters, and opens round 0 in slot 0. Records
accepted before it, including those accepted before the third edge, are
discarded and appear in no later output. The register port answers during the
clear, and ``STATUS`` bit 18 shows when the clear is done.

A register reset alone clears only the front end and the handshake. Rounds,
registers, ingest and the list port go on unchanged.

When ``reg_ack`` may rise again and ``reg_req`` is still high, the engine
samples the held request at that edge as a new one. The access is performed,
perhaps for the second time, and answered within the 16 ``reg_clk`` cycles
of section Access protocol, an arm included. If you drop
``reg_req`` during a reset, the access may or may not have taken effect. An
access held across a core reset acts on the reset state. An arm of round *N*
held across a core reset is therefore refused with result 4 (cuts missing),
unless *N* is 0, which is already open.

After a reset you may offer records in the first cycle that ``ing_ready`` is
high, and a request raised in the first ``reg_clk`` cycle after the reset ends
is answered normally.


Concurrent requests
===================

The table gives the outcome wherever two requests meet on one address or
resource. Where two outcomes are listed, both are correct and you must accept
either.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two lanes carry one page for one round in one cycle
     - The record in the higher lane is a repeat. One entry results.
   * - Two lanes carry one page for the two rounds in one cycle
     - Both are logged. The page takes one way with both slot bits.
   * - Records of one source on several lanes in one cycle
     - Watermark, passes and tags follow lane order.
   * - A newer-round lookup and the drain of the older slot meet on one set
     - The drain clears only the draining slot's bits. The lookup sees the set
       before or after the clear, so it may find its page, take a freed way or
       spill. Guaranteed: the page appears in the newer round's output, and in
       the draining round's output only if it was logged there.
   * - A spill and the region walk meet on one bitmap word
     - The two are combined into one read-modify-write. The walk clears only
       the draining slot's bits, so a newer-round spill is never lost. No
       older-round spill can arrive after completion.
   * - Several banks spill one region for one slot
     - The region is marked once and gives one region word.
   * - A ``CUT`` write while a round is closing
     - Only the staging cut changes. It takes effect at the next accepted arm.
   * - A ``SRC_ENABLE`` write while a round is closing
     - Takes effect at once. A disabled source passes, which may complete the
       round. Enabling a source does not clear its passed flag.
   * - An arm in the cycle in which a drain ends
     - Either refused as busy or armed. ``ARM`` shows which.
   * - A register write and records of the affected source in flight
     - The write takes effect at one ``clk`` edge during the access. A record
       accepted during the access is tagged by the state before or after it.
   * - A ``SRC_ENABLE`` write while a page record of the affected source is
       tagged
     - The record is tagged by the bit before or after the write. On revision
       0x03, ``FLAGS`` bit 6 follows the same value of the bit as the record's
       round, so it is set exactly when the record was tagged as from a
       disabled source.
   * - A counter read while it counts
     - The value at one edge during the access.
   * - A ``FLAGS`` clear and a new setting of the same flag in one cycle
     - The flag stays set.
   * - ``rst_n`` while records are offered
     - Records accepted up to the third ``clk`` edge after the fall are
       discarded with everything else the core holds.
   * - ``rst_n`` while a list word is on offer
     - The word is transferred only if ``list_ready`` is high at the third
       ``clk`` edge after the fall, and the rest of the round's output is
       dropped (section Reset).
   * - Either reset during a register access
     - A request still held when ``reg_ack`` may rise again is performed,
       perhaps twice, and answered. A request dropped during the reset may or
       may not have taken effect.


Throughput and limits
=====================

The specification's throughput is four records per cycle. The engine accepts
a record on every port in every cycle outside reset and the clear under this
sustained workload, which the bench run ``test=workload`` offers and measures
as ``FIGURE records_per_kcycle``:

* every port offers a page record in every cycle
* each port carries its own sources and a sequential page stream, frames
  rising by one from a base of its own, with sequence numbers rising by one per
  source
* a quarter of each port's records repeat a page that the same port sent in
  its last 16 records
* spilled regions reach the bitmap at no more than two distinct regions per
  cycle, as sequential streams do, since each moves to a new 2 MB region every
  512 pages
* a round completes and drains inside the measured window, with
  ``list_ready`` high.

The region bitmap takes at most two distinct spilled regions per cycle, the
specification's spill limit. That is the full rate of its four SRAMs, selected
by region bits 6:5, each of which takes a new region every second cycle, so
full rate at the ingest ports is not promised at the limit itself. Two new
regions per cycle that go round the SRAMs in turn keep ``ing_ready`` high only
where their pages also go round the four banks in turn, and even then not in
every measured run. Each bank passes at most one spill per cycle to the
bitmap, and a spilling record is a lookup of its bank's table like any other.
A bank's even sets (set index bit 0 clear) and its odd sets each have a table
pipeline of their own, which takes one lookup per cycle (section Tables and
spills), so the records of a bank that fall in sets of one parity all wait for
one pipeline, however few go to the other. Full rate is promised under the
sustained workload above, and under spill traffic of at most two repeats of
recent regions per cycle with either at most one new distinct region per cycle
going round the four SRAMs in turn or at most one new distinct region in two
cycles in all, whichever SRAMs the regions fall in, as long as in any four
cycles no bank takes more than three spilling records, repeats included, or
more than six records in all, and neither the even nor the odd sets of any
bank take more than four records. Beyond that, spills wait in the banks,
lookups are held, ``ing_ready`` can fall and throughput drops. No record is
lost. The filters drop repeats of recent regions before the bitmap, but
repeats travel the same spill paths as new regions, so they cost throughput
too where new regions come fast. The README lists the measured cases.

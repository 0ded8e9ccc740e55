===========================
LenaDelta-DLC Design Review
===========================

The plan was reviewed before any design work, by working concrete cases
through it. Each row below is a fault that a case showed, with its severity,
the fix made in the plan, and the bench run or flow run that is to cover it.
Rows R1 to R10 come from the first review and rows S1 to S5 from the second.
Rows E1 to E4 come from the review of the set-index hash ECO, which read the
replacement mix, the ECO method and the hand-off against the requirements and
the built design. Row F1 comes from a bench run added after release 1.0, and
rows F2 and F3 from bench steps added after release 1.2, which found faults
in the frozen RTL. Rows G1 to G5 come
from the review of the plan for the 900 MHz speed grade (release 1.1), and rows H1 to H4 from the
review of the plan for spare cells and a metal-only ECO (release 1.2). Bench runs are named by their ``+test=`` value. Every bench
run named here passes in the sign-off command's bench check at both levels,
and ``runs/`` records the layout runs.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1
     - Distinct pages at four records per cycle give each bank exactly one
       lookup per cycle on its one table pipeline. Any drain slot or uneven
       cycle backs up the buffer, and ingest falls to 3.3 to 3.8 records per
       cycle.
     - serious
     - The four table SRAMs are split by set parity into an even and an odd
       pipeline, with two ways of one set in each word, so each bank runs two
       lookups per cycle.
     - ``test=workload``, with a drain in the measured window
   * - R2
     - Sets 10 and 11 shared one SRAM word. A write to set 10 and a read of
       set 11 on one edge gave set 11 collided data, which forwarding by set
       did not catch.
     - moderate
     - With the parity layout a word holds one set only, so forwarding by set
       covers every collision on one word.
     - ``test=basic``, records to one set and to neighbouring sets back to
       back and one apart, and the pipeline model
   * - R3
     - Once a round's sets are full, after about 4,096 distinct pages, every
       new page spills. One sequential stream spills four times per cycle
       into one word of a 1RW bitmap SRAM that absorbs half a spill per
       cycle, with no backpressure or combining.
     - serious
     - A last-region filter per slot in each bank, a spill FIFO that holds
       issue instead of stalling the pipeline, a 16-entry recent-region
       filter per slot at the top, words interleaved over four SRAMs,
       combined read-modify-writes ordered with the walk, and a walk share of
       one slot in eight. The specification's spill limit is two distinct
       regions per cycle.
     - ``test=spill``, more than 16 MB of sequential pages at full rate and
       random-region spills at the limit
   * - R4
     - The last record of the older round waits, issues, finds its set full
       and spills. Completion had fired once no queue held the record, so the
       region walk had already cleared the word when the spill landed at E14,
       and the region came out two rounds later.
     - serious
     - An in-flight count per slot, raised at E1 and lowered where a record
       lands, spill writes included. Completion needs every source passed,
       10 cycles since the last pass and a zero count.
     - ``test=rounds``, the last record before the cut spilling to bitmap
       word 0 in the cycle of the last pass, with and without contention, and the
       round model
   * - R5
     - A source that has passed keeps sending. After 2\ :sup:`15` more records
       its watermark reads as before the cut again, new records go to the
       older round, and an idle source can hold the round open for ever. A
       watermark of 0 after reset also made a cut of 0xA000 read as passed.
     - serious
     - A passed flag per source, kept until the next arm. Records of passed
       or disabled sources go to the newer round. A valid bit per watermark,
       and an arm more than 2\ :sup:`15` ahead of a valid watermark is
       refused.
     - ``test=rounds``, a source 40,000 records past its cut while another
       holds the round, an arm straight after reset, sequence wrap
   * - R6
     - Ready is registered, so in two cycles eight records can reach a bank
       that had four credits, and a credit is held for about eight cycles. At
       a buffer depth of 16 the pool ran out at balanced load.
     - serious
     - A 16-entry input FIFO per bank, counted in the credits, so the pool
       covers the loop at any depth. Ready falls when any bank has fewer than
       eight uncommitted credits. The loop budget is in the Plan, section
       Credits.
     - ``test=credits``, three cycles of four records to one bank holding
       exactly four credits, and ``test=workload``
   * - R7
     - Synchronized resets act two to four edges after the pin, so a port
       could still transfer after its reset pin fell. A 40 ns reset left the
       register side 2.5 ns of margin.
     - moderate
     - A domain is in reset from the third edge after its pin falls until its
       ports are ready again, and its ports are low in that time. Each reset
       lasts at least 80 ns.
     - ``test=reset_core``, ``test=reset_reg``, ``test=reset_both``
   * - R8
     - A register reset in mid-handshake turned the core's acknowledge into a
       pulse that the register side missed. The held request ran again, and
       a second arm reported an error for an arm that had taken effect.
     - moderate
     - Every register access is idempotent. An arm carries its round number
       and succeeds without effect when that round is already open. No
       register clears on read.
     - ``test=reset_reg``, a register reset in each cycle of an arm write and
       of a counter read, and ``test=regs``
   * - R9
     - Two facing bitmap SRAM columns and the staging SRAMs at the east
       channel's height needed 50 um of macros and pin channels in a 60 um
       spine, with no room left for the crossbar registers.
     - moderate
     - The spine is about 80 um wide, the staging SRAMs stand below the
       bitmap SRAMs, and no bank pin faces the back of an SRAM. The die is
       derived again in the Plan, section Sizes.
     - floorplan check in continuous integration, and the placed layout picture
   * - R10
     - Top-level sinks near the banks were clocked at about 250 ps and bank
       flops at about 500 ps, a skew of 250 ps across the crossbar against a
       limit of 100 ps.
     - moderate
     - Every top-level sink is balanced to the banks' internal arrival, 500 ps
       within 50 ps, with about 300 ps to the bank pins and 200 ps inside a
       bank.
     - insertion and skew script on the flat routed design
   * - S1
     - The spill filters kept regions from an earlier round. A region
       spilled in round 0 was dropped by the filter when it spilled again in
       round 2, which uses the same slot, so round 2 lost it.
     - serious
     - A slot's filter entries are cleared at its completion, in each bank at
       the start of its drain and at the top at completion.
     - ``test=spill``, one region spilled in rounds 0 and 2
   * - S2
     - Forwarding only the written bits did not repair a read that collided
       with a write of the same word, so the other entries of the set came
       from collided data.
     - serious
     - The nearer of the two operations ahead forwards the complete updated
       set. The SRAM model returns the inverse of the old word on a
       collision, so any use of collided data shows.
     - ``test=basic``
   * - S3
     - Ready was set from credits counted before the current edge's debits,
       so a bank could overflow by four records.
     - serious
     - Ready is set from the uncommitted credits after the current edge's
       debits, and an assertion checks that no credit count goes below zero.
     - ``test=credits``
   * - S4
     - An arm held across a core reset was answered after it and opened a
       round with the reset values of the cuts.
     - serious
     - An arm is refused until all 16 cuts have been written since the last
       core reset.
     - ``test=reset_core``, an arm held across the reset, then a normal
       restart
   * - S5
     - List outputs were checked against the clock pin, so a list register
       clocked 500 ps after the pin missed the 600 ps output budget.
     - none
     - Does not apply as stated. The list registers stand at the east pins,
       and the budget counts from the mean clock arrival at the registers,
       which leaves about 430 ps. See the Plan, section Top port budget.
     - sign-off timing of the list ports after the clock tree, where the
       clock arrives at 377 to 401 ps over both levels (run R5)
   * - E1
     - The bench typed the first mix's worked examples outside its package,
       where the patch did not reach them, so every bench run of the ECO'd
       design would fail its hash check. Frame 0x12_3456_789A is in set 0xF6
       under the first mix and in set 0x82 under the new one.
     - moderate
     - The examples are named constants in the bench's package, and the
       patch changes every file that holds them. The Interface, section Page
       placement, lists the examples under both revisions.
     - the examples in ``tb/dlc_tb_pkg.sv`` and their hunk in
       ``eco/hash_eco.patch``, and run H1, every bench run passing on the patched
       sources at both levels
   * - E2
     - Routing had filled every free site of the hash regions, and their
       spares held 10 XOR cells against about 108 in each mix instance. The
       new rotations cancel no term, so the new mix may need about 25% more
       XOR inputs than there was room for.
     - moderate
     - Each region is sized for its cones with 25% growth and for spares
       weighted to XOR2, XNOR2 and buffers, at 45%. The ECO stage removes the
       fillers inside the regions and fills them again after the change. The
       regions' cells and fillers are to be listed as the exceptions of the
       frozen table in the ECO's sign-off configuration, which is still a
       comment.
     - run R10 (120 XOR spares, regions at 40.6% and 41.5% as routed), and
       the ECO stage's cell report, which counts the fillers removed and the
       cells taken from spares. No layout ECO is recorded in a run yet.
   * - E3
     - The order of run words across sets follows the mix, so frames 0x1000
       and 0x20 come out in opposite orders on the two parts, yet both would
       read the same ``ID``.
     - moderate
     - The revision field of ``ID`` comes from eight tie cells, which the
       top's ECO changes in place from 0x01 to 0x02. The Interface maps each
       revision to its mix.
     - run R8 (the tie cells in the routed top, ``ID`` read as 0x444C4301),
       and ``test=regs``, which checks the run order of frames 0x1000 and 0x20
       against the revision read from ``ID``
   * - E4
     - The inverse also rebuilds the spill region in each table pipeline. An
       ECO that changed only the drain's four instances would turn region
       0x91 of frame 0x1_2345 into a region above 64 GB and drop the spill.
     - minor
     - The Plan, section Hash ECO, names all six inverse instances, and the
       ECO stage rebuilds the cones of every instance of ``dlc_unhash``. Its
       cell report lists the patched instances.
     - the ECO stage's cell report and the equivalence check of the ECO'd
       bank against the patched RTL. Neither is recorded in a run yet.
   * - F1
     - Spills into one bitmap SRAM in every cycle of a small round's drain,
       one page per word of that SRAM and each in a region of its own, within
       the limit of two distinct regions per cycle. Each of the walk's 256
       words in that SRAM waited about six refused cycles for its forced
       slot, the walk took 2,549 cycles instead of 1,024, and the
       end-of-round word came 2,576 list cycles after completion, against a
       drain time of 2,416 that had no term for the region walk. That SRAM
       absorbed about 0.43 spills per cycle, since each word takes a
       read-modify-write of two cycles.
     - moderate
     - The Interface, section Drain time, adds the term
       min(7 (S + 32), 7168): each spill of the newer round can delay the
       walk by at most seven cycles, and no word waits longer than seven. The
       design is unchanged.
     - ``test=walk``, which also fails when the walk's wait count is
       inverted (top mutant 28)
   * - F2
     - A walk word of the bitmap merged into a pending read-modify-write that
       stood ahead of its SRAM's previous walk word, still waiting. The two
       words were written out of walk order, and each word's regions were
       sent under the other's index, so the round lost regions and sent
       others.
     - serious
     - A walk word merges only into an entry with no walk word behind it
       (Plan, section RTL freeze).
     - ``test=walk_order``, run by ``test=walk``, which fails on the RTL
       before the mend
   * - F3
     - A register reset in the cycle that executes an arm write loaded
       ``ARM``'s round while the handshake reset dropped the arm request, so
       ``ARM`` read the new round with the earlier result and no arm was
       performed.
     - moderate
     - ``ARM``'s round loads only while the handshake is not in reset, and
       the held access is performed again after the reset (Plan, section RTL
       freeze).
     - ``test=arm_reset``, run by ``test=reset_reg``, which fails on the RTL
       before the mend
   * - G1
     - A draft scaled the top's port budgets with the period, to 0.49 ns for
       ingest and 0.54 ns for the list port. The card's neighbours do not get
       faster with this clock, so a part signed off against those budgets
       fails on the card; the ``list_ready`` paths would read -27 ps where
       they stand at about -87 ps.
     - serious
     - The grade keeps the card's budgets, 0.55 ns for ingest, 0.60 ns for
       the list port and 4 ns for the register port, each way, counted from
       the mean clock arrival as at 800 MHz. Only the period and the bounds
       derived from it follow the grade.
     - the grade's constraints (``make check-constraints
       CONSTRAINT_LEVELS=dlc_bank_900``) and the sign-off runs of
       ``dlc_top_900`` in run R18, whose worst functional path runs from
       ``list_ready``
   * - G2
     - A draft put an RTL change for timing into both grades. The 800 MHz
       part is the frozen RTL with the hash ECO on its routed database; a
       changed frozen RTL builds another database, the ECO'd bank's frozen
       table no longer matches it, and the released layouts are lost.
     - serious
     - An RTL change for timing would be the 900 MHz grade's alone, in a
       patch of its own over a copy of the ECO'd sources, with the bench
       unchanged and passing. None was needed: the grade closes with
       implementation changes only (Plan, section Speed grade 900 MHz).
     - run R18: the grade synthesizes the ECO'd sources unchanged, and
       ``make check-800-defs`` finds the 800 MHz final DEFs equal to
       release 1.0.1's
   * - G3
     - Every means of closure edits a file that the 800 MHz build reads (the
       bank constraints wrote 1,250 ps, and the fix, floorplan and clock
       scripts are shared), and the content stamps would rebuild the 800 MHz
       stages: the released part could change unseen.
     - serious
     - The grade has its own constraint values (chosen by ``DLC_GRADE``),
       setup files (``flow/dlc_bank_900``, ``flow/dlc_top_900``) and build
       folders. A shared script changes only behind a setting that the
       grade's files alone make, and only where the 800 MHz final DEFs stay
       byte for byte those of the build that the sums in
       ``runs/r23_final_defs.sha256`` record, run R23, whose banks are those
       of release 1.0.1.
     - ``make check-800-defs`` after every change of a shared file (runs R17
       and R18). It compares with release 1.0.1's sums up to run R22 and with
       run R23's since.
   * - G4
     - The sign-off times the top against the bank's Liberty view, and flat
       timing over both levels is the project's own check, tied to the
       800 MHz levels and period. Both 900 MHz levels could pass while flat
       timing fails, or flat timing could run at 1.25 ns.
     - serious
     - ``make checks-900`` runs scan shift, reset, flat timing in both modes
       at SS and FF with the bank-crossing table, the clock and the targets
       on the 900 MHz assembly with the grade's constraints at 1.111 ns. It
       also judges the bank's port budgets against the four placed contexts
       (``scripts/bank_contexts.tcl``).
     - ``make checks-900`` and ``make check-bad-900`` in run R18
   * - G5
     - A draft let bank utilization rise inside the fixed outline. The ECO'd
       bank routes at 53.3% against 52% within two points, about 70 um2 of
       room, which upsizing and hold buffers at 1.111 ns would overrun.
     - serious
     - Utilization stays 52% within two points in the 800 MHz outline. The
       grade's setup repair has threshold swaps, which keep a cell's
       footprint, among its moves, and the top's fix stage takes out, or
       moves loads ahead of, hold buffers that routed timing does not need.
     - ``make checks-900`` (its targets check) in run R18
   * - H1
     - Mapping the difference between the new and the base netlist onto
       spares gives no small patch. Two syntheses differ by hundreds of
       cells (334 for the revision alone in release 1.0), and the changed
       register ``answer_rdata[6]`` has a cone of 45 inputs. With the
       tagger's stage and four 16-to-1 selects of ``SRC_ENABLE`` the patch
       would need over 100 cells of types that no island holds.
     - serious
     - The gate patch (``eco/flag_gates.tcl``) is written by hand on named
       nets of the base netlist with island cell types only: 12 gates and
       2 flops. The grade's base keeps those nets under their names
       (``eco/grade_hooks.patch``) and routes them on M2 to M4, the layers
       the change may use. Equivalence against the resynthesized patched
       RTL is the proof. Before the base is signed off, ``make metal-reach``
       shows on the routed base that every net the patch reads exists and
       lies on M2 to M4, and that each gate has a free spare of its kind
       within reach.
     - ``make metal-reach`` and ``make metal-reach-bad`` (a missing net
       fails it), and the equivalence check of ``dlc_top_900_metal``, in
       run R21 and in run R22 (commit 26ab721). Since run R23 the grade's top is
       laid out from the revision 0x03 sources, and these checks are outside
       the build.
   * - H2
     - The island mix named MUX2, which the kit's libraries do not have, so
       creating islands by master name fails.
     - minor
     - Each island holds one AO22 in its place.
     - the floorplan check of the islands' mix (``scripts/check_floorplan.py``)
       in CI and in run R21
   * - H3
     - A register stage left to the layout makes the flag set at E2 where the
       RTL sets it at E1, and equivalence fails on an unmatched flop.
     - minor
     - The stage is in the RTL patch: the tagger registers the
       disabled-source term at E1, as it does ``e1_late``, and the gate
       patch takes a spare flop for it.
     - the equivalence check of ``dlc_top_900_metal`` in run R21 and in run
       R22 (commit 26ab721), and ``test=flag6``, which runs on ``dlc_top_900``
       since run R23
   * - H4
     - Software that reads revision 0x03 finds no row in the rotation table
       and cannot predict the order of run words.
     - minor
     - The table gains a row 0x03 with revision 0x02's rotations, and the
       ``ID`` field reads 0x03 as revision 0x02's mix with ``FLAGS`` bit 6.
     - the bench's run-order check, which reads the revision from ``ID`` and
       expects revision 0x02's order for 0x03, in every bench run of
       ``dlc_top_900`` since run R23, and of ``dlc_top_900_metal`` in runs
       R21 and R22

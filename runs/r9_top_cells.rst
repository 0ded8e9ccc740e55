R9: top cells by unit
=====================

The top synthesized to 36,294 cells in R6 against a planned 16,000. A
synthesis that keeps every module (``make synth-top-by-module``) put 15,971 of
them in the bitmap and 7,497 in the merge. Both units were read in full for
logic that serves no function, and two pieces were found:

* The bitmap registered all 31 bits of each bank's spill region, but read bits
  30:15 only through one OR, the flag for regions at or above 64 GB. The OR
  now comes before the register, which saves 60 flops (commit 3327c0d).
* The merge compared every bank's head base with the group being built, and
  kept only the results of the heads that hold the lowest base. Those heads
  all hold the same base, so one compare of that base now gives the hit
  (commit 54326d1).

Each change passed the top bench on RTL with ``FIGURE records_per_kcycle
4000``. The flat synthesis, which ``make counts`` and the flow read, gave:

========================  =======  ======  ========
RTL                       Cells    Flops   Area um2
========================  =======  ======  ========
before (8a5c6dd)          36,294   7,389   9,122
bitmap input register     36,129   7,329   9,090
merge group compare       35,895   7,329   9,071
========================  =======  ======  ========

Synthesis spends spare time on area, and its choices move with any change, so
a count can move by a few hundred cells for a change elsewhere. Three more
rewrites of equal behaviour were tried and not kept, because they saved
nothing: one compare per pair of spill heads instead of one per ordered pair
(the same netlist, since synthesis already shares them), the walk's word index
taken from the emit pointer instead of its own register (133 cells more), and
the filter compared for both slots before the slot is chosen (86 cells more).
Dropping two terms of the absorb queue's write logic that can never be true
saved 88 cells alone but added 285 on top of the two changes above.

The rest of both units serves the plan's structures. Trial syntheses of the
bitmap with a smaller filter (8 entries per slot) and shallower
read-modify-write queues (2 entries per SRAM) saved 2,085 and 2,978 cells, but
both change which spills wait, and neither was kept. Of the merge's 1,665
flops, 1,376 are its four 8-entry drain FIFOs, one entry for each drain
credit that a bank holds. The by-module synthesis after both changes gives
15,995 cells in the bitmap and 7,394 in the merge, with the whole table in
the Plan, section Sizes.

The top's mutants pass on the final RTL (``signoff run --only mutants``): 28
of 30 caught in the draw over all modules and 17 of 20 in control logic.
Survivors 28 and 103 are in the bitmap's walk arbitration (``walk_wait`` and
``walk_force``), outside the two changes, and no run catches them yet.

The top is therefore planned at 36,000 cells, and the bank stays at 24,000,
since its RTL did not change (23,993 cells). ``make counts`` passes against
those sizes. The top's layout has not been rebuilt from this RTL, so the
layout figures of R6 stand for the RTL before these two changes, and the
top's full sign-off has not been run on it.

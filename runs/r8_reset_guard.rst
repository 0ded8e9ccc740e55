R8: checks armed by a full reset, unread bank ports removed, ID revision from tie cells
======================================================================================

Three RTL changes were made after the full sign-off of R6, and both levels were
rebuilt from them through GDS and the bank's views (``make final-bank
abstract-bank final-top``). The sign-off command then ran the checks that the
changes touch, each into its own folder under ``build/``.

Gate-level runs before the first reset
--------------------------------------

In R6 three gate-level runs of the final top netlist stopped before the
bench's first reset::

  [24000] %Error: dlc_bank.sv:312: Assertion failed in dlc_tb.dut.u_u_bank_ne: 'assert' failed.   test=spill, seed 1
  [27000] %Error: dlc_bank.sv:312: Assertion failed in dlc_tb.dut.u_u_bank_ne: 'assert' failed.   test=drain, seed 1
  [24000] %Error: dlc_drain.sv:201: Assertion failed in dlc_tb.dut.u_u_bank_ne.u_drain: 'assert' failed.   test=reset_both, seed 1

R6 put this down to the power-up state of the guard count. That was wrong. Both
simulators keep a declared initial value under a random start, and the count
started at zero. The banks run as RTL inside the top's final netlist, and a
probe on the bank's reset showed ``rst`` high from 4 ns to 13 ns, eight cycles,
then high again at 18 ns. Before its first reset the bench drives ``scan_en``
and ``test_mode`` at random for 24 cycles. In the final netlist the reset
registers beside the banks (``bank_rst_n[3]``, an ``SDFHx1``) sit on scan
chains, so the shift moves random values through them. The bank saw a reset
of eight cycles, which met the 8-cycle guard, while the top's own state was
still random. The synthesized netlist has no chains and passed.

Each unit's 4-bit count is now the common ``dlc_check_guard``. It counts from
its declared zero and arms only after one unbroken reset of 64 cycles, the
specification's minimum, has been released. The bench's random window lasts 24
cycles, so it cannot arm it. Every bench reset lasts 80 ns, exactly 64 cycles,
and a probe showed all 28 bank guards arming at 119 to 124 ns in the three
failing runs, after the first reset, with each run ending in BENCH PASS.

Unread bank ports
-----------------

``stat_spill_drop`` and ``stat_drain_busy`` reached no register of the top,
and bank mutant 29 survived on the first. The register map has no spill-filter
drop counter, and ``STATUS`` bit 17 comes from the top's own sequencer, so both
ports were removed with their logic. The bank has 271 pins.

ID revision
-----------

``ID`` bits 7:0 now come from eight tie cells,
``u_regs.u_revision_bit_N.g_cell.u_tie``, held through synthesis and every
layout step. All eight stand in ``build/dlc_top/final.def``, each wired to the
ID read logic, and the four-state reset run reads ``ID`` as 0x444C4301 on the
RTL, the synthesized and the stitched netlists.

Results
-------

=====================================  ============================  =============================
Check                                  R6                            R8
=====================================  ============================  =============================
top ``gatesim``                        19 of 22, three runs fail     22 of 22 (``so_top_gatesim2``)
bank ``gatesim``                       pass                          22 of 22 (``so_bank_gatesim``)
bank ``bench``, through the top        pass                          14 of 14 (``so_b``)
top ``bench``                          pass                          15 of 15 (``so_top_bench``)
top ``equiv`` and ``rtl``              pass                          6 of 6 each (``so_top_eq``)
bank ``equiv`` and ``rtl``             pass                          6 of 6 each (``so_bank_eq``)
bank coverage, lines and branches      99.5%, 99.0%                  99.4%, 98.8% (``so_bank_cm``)
top coverage, lines and branches       99.6%, 99.1%                  99.6%, 99.0% (``so_top_cov``)
bank mutants, all and control          90%, 95%                      93%, 95% (``so_bank_cm``)
top mutants, all and control           93%, 80%                      93%, 85% (``so_top_mut``)
four-state reset run                   pass                          pass (``make check-reset``)
=====================================  ============================  =============================

The lock check failed in ``so_b``: the project's two limits files differ from
the locked copies, which now hold a ``die_area_um2`` goal. Not run on these
layouts: timing, power, IR drop, DRC, LVS and
the rest of the full sign-off.

R11: rebuild of both levels from a clean checkout and their sign-off
=====================================================================

``make signoff SIGNOFF_ARGS=--record`` ran on a clean checkout of commit
d66ebab with an empty ``build/``. It synthesized both levels, took them to
GDS, ran the sign-off command on the bank and then on the top, and the
project's checks. It took 50 minutes. The RTL holds the changes of R8 and R9,
the grid of R7 and the hash regions of R10, with the bank sized at 6%
placement growth.

Two earlier clean runs stopped short and decided two changes. The first
(commit 9182b99) built the bank at 105.73 x 98.82 um, 10,448 um2, over the
outline's goal of 10,400 um2, because the bank now synthesizes to 24,388
cells and the hash regions' spares count in the outline::

  FAIL  goals        0 of 1 items passed, 0 s
          fail die_area_um2: 10448 (at most 10400)

The bank's placement growth went from 7% to 6% (commit b25228d), which gives
105.35 x 98.28 um. The second (commit b25228d) passed the bank and failed the
top's port check, since ``scan_in[13]`` reached a bank pin with no buffer::

  fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[13]

The clock stage took a bank pin for a register's and left that port alone.
A block pin now counts as logic (commit d66ebab), and 93 ports got buffers
where 87 had.

Verdicts
--------

::

  SIGNOFF PASS dlc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF FAIL dlc_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record
          fail pending/dlc_bank: nothing fails under the pending row dlc_top:levels:dlc_bank: remove the row

The top failed only on its own pending row, which was stale once the bank
had passed on the same files. The row was removed (commit e9b9cf8) and the
top's sign-off was started again on the same build. The checks stopped at the
bank's scan shift, which lost chain 5 after 74 flops at a CKINVDCx20 that
repair had put on a scan net. The script now follows that cell as an inverter
(commit ed86307), and ``make -k checks`` was run again on the same build::

  scan: dlc_bank PASS (8 chains), scan: dlc_top PASS (40 chains)
  reset: PASS
  flat: dlc_top func slow: setup WNS -15.1 ps TNS -78.5 ps, hold WNS 37.1 ps TNS 0.0 ps
  flat: dlc_top func fast: setup WNS 287.8 ps TNS 0.0 ps, hold WNS 15.7 ps TNS 0.0 ps
  flat: FAIL in at least one session
  clock: clk at slow: 23796 sinks, insertion 431.8 ps (late), skew 31.7 ps (mid-point)
  targets: PASS  bank utilization: 53.8% against 52% +- 2.0

Figures
-------

==============================  ===================  ===================
Figure                          R6                   R11
==============================  ===================  ===================
bank synthesized cells          23,989               24,384
bank outline                    105.25 x 98.28 um    105.35 x 98.28 um
bank setup, sign-off            +203 ps              +183 ps
bank hold, sign-off             +15.7 ps             +15.6 ps
top synthesized cells           36,284               35,601
top die                         302.51 x 219.51 um   302.72 x 219.51 um
top setup, sign-off             +54.7 ps             +0.8 ps
top hold, sign-off              +13.9 ps             +15.0 ps
flat setup, SS                  +36.6 ps             -15.1 ps
flat hold, FF                   +14.7 ps             +15.7 ps
worst bank crossing, setup      +70.8 ps             +50.6 ps (u_bank_ne)
clock insertion, SS             428 ps               431.8 ps
skew, SS                        33.1 ps              31.7 ps
==============================  ===================  ===================

What is open
------------

Flat timing over both levels misses setup by 15.1 ps at the slow corner,
on top-level paths into the list port registers (``u_list_out.list_data[55]``
at -15.1 ps, ``[40]`` and ``[39]`` at about -7.7 ps). The top's own sign-off
times the same paths with the banks as abstracts and passes them at +0.8 ps.
The top's sign-off setup margin was +54.7 ps in R6. The paths were not
traced further in this run. Between R6 and R11 the top's grid took 7.8% of
M7's routing resource (R7), and the top was synthesized again from the RTL of
R8 and R9, so either may have moved them. No repair was tried on the routed
top. The miss stands in ``signoff/pending``.

The rerun of the top's sign-off after the row was removed had not ended when
this record was written.

The hash ECO on this build
--------------------------

On the same build, ``make eco-bank eco-top`` took the signed-off bank and top
through their ECO stages (R12 for the bank). The top's stage made the tie
cells of revision bits 0 and 1 again as the other master and rerouted their
two nets, with no router or antenna violation::

  eco: 1376 nets rerouted, 0 router violations, 0 antenna violations
  eco: 0 router violations, 0 antenna violations, 2 nets rerouted
  SIGNOFF PASS dlc_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ECO'd top's sign-off was started on that build and had not ended when
this record was written, and flat timing, insertion and skew have not been
run on the ECO'd assembly.

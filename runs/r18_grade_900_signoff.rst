R18: the 900 MHz grade closed and signed off in the development build
======================================================================

R18 takes the grade from run R17, whose top met 1.111 ns by about 2 ps in the
flow's timing, to ``SIGNOFF PASS`` at both levels. It is a series of layout
builds in the development checkout with ``make grade``, the project's checks
(``make checks-900 check-bad-900 check-dropin``), and one sign-off run of
each level, with ``--record``, on the last build. Commit ec0de2d holds the
files of that build. The release run of both grades on a clean checkout is
not part of R18.

What changed
------------

``list_ready`` hold buffers. In R17's top the worst paths ran from
``list_ready`` through three hold buffers of about 45 ps each, which the fix
stage kept because taking them out would leave under 30 ps of hold slack on
the shortest loads behind them. Two faults in the fix stage's reckoning came
out of reading its report: it counted a buffer as taken out ahead of the
others that the repair then refused to take out (one that drives a port
buffer), and it could only take buffers out, not move a setup-critical load
ahead of them. With both mended for the grade (``flow/lib/fix.tcl``, behind
settings of ``flow/dlc_top_900/fix.tcl``), the fix stage on R17's top took
out one buffer more and moved one load, and the top's setup rose from +2.1 ps
to +38.1 ps in the flow's timing. On the final
build no load could move, and the fix stage took out two buffers, one of them
on the port itself.

Bank port budgets. ``scripts/bank_contexts.tcl`` (``make check-contexts``)
reads the delays that each of the four placed banks needs at its pins, from
flat timing of both levels. On R17's layout the functional inputs needed at
most 400.2 ps and the outputs 452.6 ps against 600 ps each, and the scan
inputs, which the top's chains reach late in functional mode, 764.2 ps
against 600 ps. The budgets were set from these and the first R18 build
(Plan, section Speed grade 900 MHz):

=========================  ===========  =========  =============  ==========
Build                      Budgets in,  Bank,      Top, setup     Top, hold
                           out, scan    setup      (flow)         (flow)
=========================  ===========  =========  =============  ==========
R17, second layout         600/600/600  +26.5      +2.1           +13.6
first R18 build            475/525/825  +8.1       +16.7          +15.9
second R18 build           450/500/800  +6.4       +23.3          +13.6
final R18 build            450/500/800  +42.3      +22.0          +12.4
=========================  ===========  =========  =============  ==========

The first two builds' bank was limited by its scan-in paths in functional
mode, which carry seven or eight hold buffers for the -25 ps hold budget.
The final build gives the scan inputs a -10 ps hold budget, the earliest
context less 17 ps, and its worst scan-in path carries four hold buffers.
The final top's figure comes after the fix stage's second mending (the
refused buffer), which took it from +4.0 ps to +22.0 ps.

``make check-800-defs`` passed after the fix stage's last change and after
the budget change, the four 800 MHz final DEFs equal to R16's.

Sign-off
--------

Each level's sign-off ran alone, with ``--record``, on the final build::

  SIGNOFF PASS dlc_bank_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS dlc_top_900: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The bank's run took about 20 minutes and the top's 58. Excerpts of their
slack and drop checks (``build/signoff/LEVEL/report.json``)::

  dlc_bank_900 setup/func/SS  0.041291 ns (at least 0), scan_in[1] to u_set_table.spill_entry[7][22]$_DFFE_PP_/SI
  dlc_bank_900 hold/func/FF   0.016457 ns (at least 0), rec_key[134] to u_bank_in.in_key[3][20]$_DFF_P_/D
  dlc_bank_900 drop/VDD       0.921 % (at most 1), 6.45 mV at u_set_table.u_odd.u_ram_low.u_macro (6.34, 31.44)
  dlc_bank_900 drop/VSS       0.875 % (at most 1), 6.12 mV at u_set_table.u_odd.u_ram_low.u_macro (6.34, 31.056)
  dlc_top_900  setup/func/SS  0.03034 ns (at least 0), list_ready to u_list_out.state[0]$_SDFFE_PP0P_/D
  dlc_top_900  hold/func/FF   0.01314 ns (at least 0), u_bitmap.walk_running$_SDFFE_PP0P_/QN to u_regs.staging_cut[127]$_SDFFE_PP0P_/SI
  dlc_top_900  drop/VDD       1.6546 % (at most 2), 11.6 mV at u_bank_se (244.047, 53.829)
  dlc_top_900  drop/VSS       1.55 % (at most 2), 10.8 mV at u_bank_nw (58.677, 162.693)
  dlc_top_900  levels         build/signoff/dlc_bank_900/report.json says PASS

The bank draws 41.57 mW and the whole block 214.9 mW on ``test=workload`` at
TT.

Project checks on the final build
---------------------------------

``make checks-900`` passed: scan through every chain (8 of 8 in the bank, 40
of 40 at the top), reset, flat timing in both modes at SS and FF, the clock,
the targets and the bank budgets against the four contexts. ``make
check-bad-900`` failed every check on its bad input, the new budget check on
an input budget of 300 ps.

Flat timing over both levels, functional mode::

  flat: dlc_top func slow: setup WNS 21.5 ps TNS 0.0 ps, hold WNS 44.5 ps TNS 0.0 ps
  flat: dlc_top func fast: setup WNS 239.8 ps TNS 0.0 ps, hold WNS 12.4 ps TNS 0.0 ps
  u_list_out.state[0]$_SDFFE_PP0P_/D        21.47 (MET)   (SS setup, from list_ready)
  u_regs.staging_cut[127]$_SDFFE_PP0P_/SI   12.36 (MET)   (FF hold, from u_bitmap.walk_running)

Bank budgets against the final contexts (``contexts:`` lines, SS for the
latest and FF for the earliest arrivals, margins in ps)::

  input         worst 382.4 (u_bank_se)  against 450, margin  67.6
  output        worst 455.5 (u_bank_ne)  against 500, margin  44.5
  scan input    worst 799.3 (u_bank_nw)  against 800, margin   0.7
  input hold    worst  20.4 (u_bank_nw)  against -25, margin  45.4
  output hold   worst   8.9 (u_bank_ne)  against -60, margin  68.9
  scan in hold  worst  10.0 (u_bank_se)  against -10, margin  20.0

The north-west bank's latest scan input is 0.7 ps inside its budget; the
crossing's flat setup slack is 75.9 ps. Clock over both levels: insertion
456.2 ps and skew 18.0 ps at SS. Bank utilization 53.2% (52% within two
points). SLVT: 5.4% of the bank's cells, 4.6% of the top's, 5.1% over both
levels.

.. image:: img/dlc_top_900_r18_final.png
   :width: 600
   :alt: routed dlc_top_900, run R18

.. image:: img/dlc_bank_900_r18_final.png
   :width: 300
   :alt: routed dlc_bank_900, run R18

Open
----

The release run (``make signoff``, ``make signoff-900`` and ``make release``
on one clean checkout with an empty ``build/``) has not been recorded. The
figures above come from a development build, built step by step; the release
run is to show that a clean build gives the same.

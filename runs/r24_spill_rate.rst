R24: spill rate by bank placement, 16 seeds over 6,000 cycles
==============================================================

R24 ran the spill rate measurement, ``make spill-rate SPILL_RATE_JOBS=8``, on
26 December 2026 at commit ede50b7 in a development checkout, at both grades:
65 cases, 16 seeds each, a 6,000-cycle window, 2,080 runs in 253 s. Every run
finished and lost no record. It ran no layout, sign-off or testbench run, and
the design is that of release 1.3.

Cause
-----

Run R23's in-turn cases put the new regions' pages round the four banks in
turn, as well as round the four bitmap SRAMs, and measured three seeds over
1,500 cycles. Two new regions per cycle in turn are the SRAMs' full rate (one
read-modify-write every second cycle in each), so a new region that reaches
its SRAM a cycle late costs a slot that is not made up. With both orders in
turn, every new region of one bank falls in one SRAM, so the four banks feed
the four SRAMs one to one. With the banks as the frames give, and also with
the two new regions of each cycle in two different banks, one SRAM takes
regions from several banks, and ``ing_ready`` falls. That these regions reach
their SRAM late is the likely cause; it was not traced in a waveform. The
documents stated the 2.0 case without the bank order, bounded no bank's
spills in the full-rate promise, and gave figures of three seeds that other
seeds exceed.

The bench now takes a bank mode (turn, frame, distinct, and three modes that
load one bank), spreads new regions over two SRAMs as well, and the runner
takes 16 seeds and a longer window. The existing cases keep their random
streams: ``spill_rate.py --grade 800 --cycles 1500`` on F2.0, G1.5+1, E1.0,
F1.6 and G1.0+3 gave R23's figures exactly in seeds 1 to 3 (306 to 352, 107
to 281, 701 to 716, 0 to 79 and 185 to 194 cycles low).

Cases added for the documents
-----------------------------

Extract of ``build/spill_rate/summary.txt`` (16 seeds, min to max;
``ready_low`` counts the cycles of 6,000 with ``ing_ready`` low; ``bank%`` is
the busiest bank's share of the spilling pages)::

  grade case             new/cyc rep/cyc   srams      banks   limit  ready_low  first_low  longest   rec/kcyc   bank%  lost  ing_ready
  800   A                   2.00    0.00    turn       turn  within          0          -        0       4000      25     0  stays high
  800   A-frame             2.00    0.00    turn      frame  within   916-1063    136-256    11-19  3291-3389   25-26     0  falls
  800   A-distinct          2.00    0.00    turn   distinct  within   961-1066    170-307    11-25  3289-3359   25-26     0  falls
  800   C1.7-frame          1.70    0.00    turn      frame  within          0          -        0       4000   25-26     0  stays high
  800   C1.8-frame          1.80    0.00    turn      frame  within      0-362   561-5164     0-14  3758-4000   25-26     0  falls in 14 of 16 seeds
  800   B1.0-frame          1.00    2.00    turn      frame  within          0          -        0       4000   25-26     0  stays high
  800   E0.5+2-frame        0.50    2.00     one      frame  within          0          -        0       4000   25-26     0  stays high
  800   P1.0+2-frame        1.00    2.00     two      frame  within     0-2033       1294     0-29  2644-4000   25-26     0  falls in 1 of 16 seeds
  800   H1.0                1.00    0.00    turn        one  within          0          -        0       4000     100     0  stays high
  800   H0.5+1              0.50    1.00    turn        one  within  1682-1794      66-96        5  2804-2878     100     0  falls
  800   H1.0+2s             1.00    2.00    turn      split  within          0          -        0       4000      33     0  stays high
  800   H1.0+2s_h0.25       1.00    2.00    turn split+0.25  within    328-522    437-924     6-10  3652-3781      33     0  falls
  800   H0.75+2s_h0.75      0.75    2.00    turn split+0.75  within          0          -        0       4000      27     0  stays high
  800   H0.75_h1.0          0.75    0.00    turn   one+1.00  within        0-7   148-5500      0-3  3995-4000     100     0  falls in 5 of 16 seeds
  800   M1.0+2_h0.75        1.00    2.00    turn  most+0.75  within          0          -        0       4000      25     0  stays high
  800   Z_h2.0              0.00    0.00    turn   one+2.00  within    151-224     65-307        3  3850-3899       0     0  falls
  900   A                   2.00    0.00    turn       turn  within      0-288       1757     0-11  3808-4000      25     0  falls in 1 of 16 seeds
  900   C1.8-frame          1.80    0.00    turn      frame  within      0-352   575-5789     0-15  3765-4000   25-26     0  falls in 15 of 16 seeds
  900   P1.0+2-frame        1.00    2.00     two      frame  within     0-2137   901-5280     0-27  2575-4000   25-26     0  falls in 2 of 16 seeds

Three findings set the documents' wording. Two new regions per cycle in turn
stayed high in 31 of 32 runs only with the banks in turn too, and fell in
every run with the banks as the frames give. One new region per cycle
alternating between two SRAMs, at the same full rate of each SRAM, fell in 3
of 32 runs, so the full-rate promise keeps one new region per cycle to the
four SRAMs in turn. A bank that spills in every cycle kept up alone (H1.0,
H1.0+2s) but not with one hit in four cycles beside it (H1.0+2s_h0.25), and
two hits per cycle in one bank fell with no spills at all (Z_h2.0), so the
promise bounds each bank at three spilling records and six records in all in
any four cycles. The cases at that bound (H0.75+2s_h0.75, H0.75_h0.75,
M1.0+2_h0.75, E0.5+0.25_h0.75) stayed high at both grades, and one more hit
in four cycles (H0.75_h1.0) fell in 12 of 32 runs.

Before and after
----------------

==========================================  =====================  =====================
Figure                                      R23 (3 seeds, 1,500)   R24 (16 seeds, 6,000)
==========================================  =====================  =====================
2.0 new in turn, banks in turn              0                      0, one run 288
2.0 new in turn, banks as frames give       not run                916 to 1,063
2.0 new at random                           up to 352              1,331 to 1,454
1.5 new at random, one repeat               up to 281              428 to 1,257
1.0 new in turn, three repeats              up to 200              384 to 954
1.0 new at random, three repeats            up to 280              1,029 to 1,567
1.0 new all in one SRAM                     about 710              about 2,950
==========================================  =====================  =====================

The full-rate cases were also run over 24,000 cycles at both grades, 16
seeds each, with the committed runner
(``scripts/spill_rate.py --cycles 24000 --only ...``, 20 cases: B0.5, B1.0,
C1.0, E0.25, E0.5, R1.0+1, G0.5+1, G0.5+2, C1.0-frame, B1.0-frame,
B1.0-distinct, E0.5-frame, E0.5+2, E0.5+2-frame, P0.5+2-frame,
H0.75+2s_h0.75, H0.75_h0.75, M1.0+2_h0.75, E0.5+0.25_h0.75 and A). Each
stayed high in every run except A at 900 MHz, seed 1, low in 290 cycles from
cycle 1,757.

``make spill-rate-bad`` failed both bad inputs, as it must::

  spill-rate: 800_A_seed1_bad_count: failed as it must in 0.6 s: ERROR cycle 21435: CNT_RECORDS reads 28096, expected 28095
  spill-rate: 800_A_seed1_bad_region: failed as it must in 0.5 s: ERROR cycle 21388: page 00000017a0 accepted and in no run word or region word

An unknown bank mode, loaded-bank hits in another mode, four repeats in a
cycle of the split mode and four loaded-bank hits in a cycle with three hit
lanes each failed a hand-run bench with an ``ERROR`` line.

Not checked
-----------

The measurement samples traffic; it does not prove the promise. The corners
were built by the bench's modes, and a pattern within the bounds that none of
them makes was not run. Only the 800 MHz grade's frozen sources (revision
0x01) and the 900 MHz grade's (revision 0x03) were run; the ECO'd 800 MHz
sources differ from the frozen ones only in the hash.

R25: spill rate with a bank's records in sets of one parity
===========================================================

R25 ran the spill rate measurement, ``make spill-rate SPILL_RATE_JOBS=8``, on
26 December 2026 at commit 1c56805 in a development checkout, at both grades:
77 cases, 16 seeds each, a 6,000-cycle window, 2,464 runs in 341 s. Every run
finished and lost no record. It ran no layout, sign-off or testbench run, and
the design is that of release 1.3.

Cause
-----

The Interface's full-rate promise (section Throughput and limits) bounded each
bank at three spilling records and six records in all in any four cycles.
Each bank has two table pipelines, one for its even sets and one for its odd
sets (Plan, section Inside a bank), and each takes one lookup per cycle. The
combining buffer issues the oldest even and the oldest odd entry each cycle,
so records of one bank that all fall in sets of one parity queue for one
pipeline, and six of them in four cycles use up the bank's credits. The bench of
run R24 drew every page's set at random, so no case of R24 loaded one
pipeline; the bank bound held there.

The bench now takes ``+parity`` (odd or even) and ``+parity_hits`` in the
modes that load one bank: the loaded bank's spilling pages lie in sets of that
parity, and the given rate of its hits per cycle in fill groups whose set has
that parity, the rest in the other. The RATE line gives the loaded bank's
window records by set parity, and the bench fails a run in which a record it
placed by parity lies in a set of the other parity. The 65 cases of R24 keep
their random streams and gave R24's figures again in this run.

Cases added
-----------

Extract of ``build/spill_rate/summary.txt`` (16 seeds, min to max;
``ready_low`` counts the cycles of 6,000 with ``ing_ready`` low; ``parity`` is
the set parity of the loaded bank's records and, after a slash, its hits per
cycle in that parity where not all; ``odd%`` is the loaded bank's share of
records in odd sets; the grades gave the same verdicts, 900 MHz rows where the
figures differ)::

  grade case                   new/cyc rep/cyc      banks    parity  ready_low  first_low  longest   rec/kcyc   odd%  lost  ing_ready
  800   Z_h1.5                    0.00    0.00   one+1.50         -          0          -        0       4000  49-51     0  stays high
  800   M1.0+2_h0.75              1.00    2.00  most+0.75         -          0          -        0       4000  49-51     0  stays high
  800   Z_h1.0_odd                0.00    0.00   one+1.00       odd          0          -        0       4000    100     0  stays high
  800   Z_h1.25_odd               0.00    0.00   one+1.25       odd    901-963    113-153        2  3358-3399    100     0  falls
  800   Z_h1.5_odd                0.00    0.00   one+1.50       odd  1756-1803      57-63        2  2798-2829    100     0  falls
  800   Z_h1.5_even               0.00    0.00   one+1.50      even  1756-1803      57-63        2  2798-2829      0     0  falls
  800   Z_h1.5_odd1.0             0.00    0.00   one+1.50  odd/1.00          0          -        0       4000     67     0  stays high
  800   H0.75_h0.25_odd           0.75    0.00   one+0.25       odd          0          -        0       4000    100     0  stays high
  800   H0.75_h0.5_odd            0.75    0.00   one+0.50       odd  1135-1153    111-115        2  3231-3243    100     0  falls
  800   H0.75_h0.75_odd0.25       0.75    0.00   one+0.75  odd/0.25          0          -        0       4000     67     0  stays high
  800   M1.0+2_h0.5_odd           1.00    2.00  most+0.50       odd  1131-1149    111-119        2  3234-3246    100     0  falls
  800   M1.0+2_h0.75_odd          1.00    2.00  most+0.75       odd  1922-1948      56-63        3  2701-2718    100     0  falls
  800   M1.0+2_h0.75_even         1.00    2.00  most+0.75      even  1920-1941      56-60        3  2706-2720      0     0  falls
  800   M1.0+2_h0.75_odd0.25      1.00    2.00  most+0.75  odd/0.25          0          -        0       4000     67     0  stays high
  900   H0.75_h0.5_odd            0.75    0.00   one+0.50       odd  1129-1151    111-119        2  3232-3247    100     0  falls
  900   M1.0+2_h0.5_odd           1.00    2.00  most+0.50       odd  1128-1150    111-115        2  3233-3248    100     0  falls
  900   M1.0+2_h0.75_odd          1.00    2.00  most+0.75       odd  1923-1946      56-60        3  2702-2718    100     0  falls
  900   M1.0+2_h0.75_even         1.00    2.00  most+0.75      even  1921-1943      56-64        3  2704-2719      0     0  falls

Z cases send hits alone, 1.0, 1.25 or 1.5 per cycle, to one bank. H cases
add 0.75 new regions per cycle in that bank; M cases put three new regions in
four in the loaded bank with its hits and two repeats per cycle in the other
three banks. Every case that gave one pipeline of a bank five or six records
in four cycles fell at both grades, whichever parity, and every case that
gave it four stayed high, with the other two of six records in the other
parity or none. The same bank loads with sets at random (Z_h1.5,
M1.0+2_h0.75) stay high, as in R24.

The five cases that stayed high also ran over 24,000 cycles at both grades,
16 seeds each (``scripts/spill_rate.py --cycles 24000 --jobs 8 --only ...``,
160 runs in 29 s), and stayed high in every run.

An unknown parity, a parity with the turn mode and more parity hits than bank
hits each failed a hand-run bench with an ``ERROR`` line. A bench edited by
hand to flip the parity of its spilling pages, and once of its hits, failed
its placement check in every seed, and was restored before the commit.
``make spill-rate-bad`` failed both bad inputs again, as it must.

What the documents now say
--------------------------

The Interface bounds, in any four cycles, each bank at three spilling records
and six records in all, and the even and the odd sets of each bank at four
records each. The alternative of one new distinct region in two cycles is
stated as a total over the four SRAMs. The Plan, section Inside a bank, and
the README's weaknesses give this run's figures.

Not checked
-----------

The measurement samples traffic; it does not prove the promise. The bench
spreads each case's records evenly over the cycles, so bursts within the
bounds were not run. Only the 800 MHz grade's frozen sources (revision 0x01)
and the 900 MHz grade's (revision 0x03) were run; the ECO'd 800 MHz sources
differ from the frozen ones only in the hash.

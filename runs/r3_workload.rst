R3: sustained workload below four records per cycle
===================================================

The bench run ``test=workload`` offers a page record on every port in every
cycle, as the interface's Throughput section states, and closes and drains a
round inside its window. On the first full RTL it printed::

  ERROR cycle 4489: throughput 3971 records per 1000 cycles, under the specification's 4000

``ing_ready`` was low in 27 cycles, near the end of round 0's drain, because
bank nw's credits fell to between 4 and 7 while banks sw and ne spilled.

Diagnosis
---------

A trace of the spill path showed the bitmap taking exactly two spills per cycle,
97 to 100% of them repeats of recent regions, while about three per cycle
waited. Each bank's last-region filter sees the four ports' sequential streams
interleaved, so most spills reach the top, and the top compared only two of its
four queue heads with its recent-region filter each cycle. Banks then held
lookups in about half their cycles, the combining buffers filled, and credits
ran short once the drain's table operations also took slots. With every head
compared each cycle, arrivals stopped at 2.66 spills per cycle, the limit of
four spill credits over a six-cycle credit loop.

Fix and result
--------------

Every queue head is compared with its slot's filter each cycle, and each bank
holds six spill credits, one for each cycle of the loop.

================================  =========  ======
Figure                            Before     After
================================  =========  ======
records per kcycle                3,971      4,000
cycles with ing_ready low         27         0
lowest bank credit count          7          29
bank lookup holds per 100 cycles  about 200  0 to 7
top cells                         33,866     35,016
================================  =========  ======

The fix costs about 1,700 cells at the top.

R17: the 900 MHz grade, first layouts at 1.111 ns
=================================================

The 900 MHz grade implements the ECO'd sources again at 1.111 ns, as levels
``dlc_bank_900`` and ``dlc_top_900`` (``flow/grade.mk``), with the 800 MHz
outline, die, bank and SRAM places and every pin taken from the 800 MHz
floorplans. R17 is two layout runs of both levels in the development
checkout, with ``make grade`` and the project's checks (``make checks-900
check-dropin``). No sign-off run of the grade has been made yet.

First run
---------

The first run used the 800 MHz flow settings unchanged. The bank met the
period (flow's functional view, +84.6 ps setup, +16.1 ps hold at FF) and the
top missed it by 157.5 ps, in the bitmap's region filter and absorb paths::

  Startpoint: u_bitmap.queue_region[281]$_DFFE_PP_
  Endpoint: u_bitmap.filter_region[53]$_DFFE_PP_
  -157.5   slack (VIOLATED)

434 of the 474 failing ends were in ``u_bitmap``, the rest scan inputs into
the north banks (-10 to -37 ps), ``u_ingest`` to ``u_watermark`` (-80 ps) and
``u_watermark`` (-37 ps). The path above spends about 350 ps in chains of
fanout buffers that placement's design repair left in series.

The cause was in the repair, not the logic. The flow repairs timing with the
test inputs free, so that shift paths get hold repair, and with them free the
constraints hold port-to-port test paths such as ``test_mode`` to
``scan_out[39]``, which miss by about 4 ns (an input budget of 600 ps against
a 4 ns output budget across the crossing bound). Setup repair took its target
for out of reach and stopped early, as its log said (target taken to be out
of reach, fewer steps taken). The same happened at 800 MHz, where the margin
hid it.

Second run
----------

The grade now repairs setup under the functional constraints, test inputs
held, and reads the flow's constraints again for hold repair
(``flow/lib/repair_under.tcl``), with setup repair closing the ends within
reach at high effort. The shared scripts take these only where a level's
settings ask for them. The top's fix stage now keeps, and lists, a hold
buffer that the repair refuses to take out (one on ``list_ready``, between
the port and a port buffer), where it stopped before.

==================================  =============  =============
Figure, functional mode             First run      Second run
==================================  =============  =============
bank setup, SS (ps)                 +84.6          +26.5
bank hold, FF (ps)                  +16.1          +14.9
top setup, SS (ps)                  -157.5         +2.1
top hold, FF (ps)                   +9.0           +13.6
flat setup, SS (ps)                                +0.1
flat hold, FF (ps)                                 +13.6
==================================  =============  =============

Figures are the flow's final reports, and the flat ones come from ``make
checks-900`` on the second run. The top's worst path is now the list port's
``list_ready`` input to ``u_list_out.list_data[25]`` (+2.9 ps in the top's
own view), which carries three hold buffers of about 45 ps each that the fix
stage kept because their removal would leave under 30 ps of hold.

Checks of the second run
------------------------

``make checks-900`` passed: scan through every chain (bank 8 of 8, top 40 of
40), reset, flat timing in both modes at SS and FF, clock and targets. Flat
timing at SS, functional mode, with the bank crossings::

  flat: dlc_top func slow: setup WNS 0.1 ps TNS 0.0 ps, hold WNS 41.1 ps TNS 0.0 ps
  flat: instance     in setup    in hold  out setup   out hold
  flat: u_bank_sw        84.9      165.2      348.3      198.8
  flat: u_bank_se        87.2      149.1      307.7      204.2
  flat: u_bank_nw        69.4      180.4      261.1      195.3
  flat: u_bank_ne        74.8      170.4      267.8      188.9

At FF the flat hold slack is +13.6 ps. Clock insertion over both levels is
432.1 ps with 26.6 ps of skew at SS. Bank utilization is 53.5% (52% within
two points), and SLVT stands on 0.9% of the bank's cells, 5.1% of the top's
and 2.2% over both levels. ``make check-dropin`` found the grade's bank
abstract and top layout equal to the 800 MHz ones in outline, die, 271 bank
pins, 491 top pins and the ten macro places, and ``make check-dropin-bad``
failed on a copy of each with one pin moved.

.. image:: img/dlc_top_900_final.png
   :width: 600
   :alt: routed dlc_top_900

Open
----

The grade is not signed off: neither ``signoff run signoff/dlc_bank_900.toml``
nor the top's has run. The top's margin of about 2 ps and the flat margin of
0.1 ps are thinner than the sign-off's reading has differed from the flow's
at 800 MHz (+15 ps at the top), so the next run works on the ``list_ready``
paths and their hold buffers, and on the bitmap. The bank's port budgets are
still the 800 MHz ones (600 ps each way), and their derivation from the four
placed contexts at 1.111 ns is not written yet. IR drop, power and the
sign-off of both levels are not measured.

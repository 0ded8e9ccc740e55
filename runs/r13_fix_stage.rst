R13: the top's fix stage on its routed wires
============================================

Run R11 left flat timing over both levels missing setup at SS by 15.1 ps
(TNS -78.5 ps) on paths into the list port registers, while the top's own
sign-off passed them at +0.8 ps (R6: +54.7 ps). This run traced the paths on
the R11 build, added a fix stage to the top's flow (commit 1a6b94a) and ran
it on that build with ``make final-top``, then ``make check-flat``, then
``signoff run signoff/dlc_top.toml``.

Cause
-----

All 35 endpoints of the top under 50 ps of setup slack start at the input
``list_ready``, whose budget leaves 650 ps inside the top. Flat timing of the
worst, at SS in func (``scripts/flat_load.tcl`` with a path report)::

  600.0 1012.2 v input external delay
   43.5 1057.2 v port_buffer_43735/Y (BUFx2_ASAP7_75t_R)
   37.3 1096.2 v hold4382/Y (BUFx2_ASAP7_75t_R)
   39.3 1135.6 v hold4383/Y (BUFx4_ASAP7_75t_R)
   30.1 1165.8 v hold17918/Y (BUFx2_ASAP7_75t_R)
   39.5 1205.4 v hold17919/Y (BUFx4_ASAP7_75t_R)
   40.9 1246.4 v hold17920/Y (BUFx4_ASAP7_75t_R)
   ...
        1568.0   data arrival time
        1553.0   data required time
         -15.1   slack (VIOLATED)

The port buffer's net splits into two branches, one with five hold buffers
ahead of the logic and one with seven, about 190 ps at SS each. Hold repair
added them at the tree stage (``hold4382``, ``hold6188`` to ``hold6191``) and
the global-route stage (``hold179xx``). On the routed wires the hold slack
behind them is +74 ps at FF in the top's sign-off and +82 ps in flat timing,
so most of that padding was no longer needed. Flat timing reads these paths
about 16 ps worse than the top's own timing, since there the capture clock
comes about 10 ps earlier and the reference register of the port budget is a
bank register.

Fix
---

A stage ``5_2_fix`` (``flow/lib/fix.tcl``, settings in
``flow/dlc_top/fix.tcl``) now runs between detailed routing and the final
stage of the top. It extracts the routed database in a session of its own,
times it at both corners, and on each path under 50 ps of setup slack at SS
in func takes out buffers that hold repair added, upstream first, while the
path is under the target. A buffer goes only where the hold slack behind it,
less its own early delay and that of the buffers already taken out ahead of
it, stays at 30 ps or more, timed with scan_en and test_mode free so that
both modes count. The merged nets are routed again and the rows refilled.
Its report, ``build/dlc_top/fix_cells.rpt``::

  setup: 49 endpoints under 50 ps at slow in func
  taken out hold4382: hold slack 75.4 ps, early delay 15.2 ps, taken out ahead 0.0 ps, late delay 37.3 ps
  taken out hold4383: hold slack 75.4 ps, early delay 16.1 ps, taken out ahead 15.2 ps, late delay 39.3 ps
  taken out hold17916: hold slack 78.9 ps, early delay 20.3 ps, taken out ahead 0.0 ps, late delay 49.3 ps
  taken out hold6188: hold slack 78.9 ps, early delay 8.6 ps, taken out ahead 20.3 ps, late delay 18.2 ps
  net rerouted: port_net_43735
  cells taken out: 4, nets rerouted: 1

The router left 0 violations and 0 antenna violations. The stage took under
a minute.

Result
------

``make check-flat`` on the fixed top with the R11 bank::

  flat: dlc_top func slow: setup WNS 35.7 ps TNS 0.0 ps, hold WNS 37.1 ps TNS 0.0 ps
  flat: dlc_top shift slow: setup WNS 876.3 ps TNS 0.0 ps, hold WNS 37.1 ps TNS 0.0 ps
  flat: dlc_top func fast: setup WNS 316.4 ps TNS 0.0 ps, hold WNS 15.7 ps TNS 0.0 ps
  flat: dlc_top shift fast: setup WNS 1070.4 ps TNS 0.0 ps, hold WNS 15.7 ps TNS 0.0 ps
  flat: PASS in every session

.. list-table::
   :header-rows: 1

   * - Figure
     - R11
     - R13
   * - flat setup at SS, worst
     - -15.1 ps (``list_data[55]``)
     - +35.7 ps (``u_bitmap.absorb_region[13]``)
   * - flat setup at SS through ``list_ready``
     - -15.1 ps
     - +52.0 ps
   * - flat hold at FF through ``list_ready``
     - +82.0 ps
     - +56.2 ps
   * - flat hold at FF, worst
     - +15.7 ps
     - +15.7 ps
   * - top's own setup at SS (sign-off)
     - +0.8 ps
     - +51.1 ps
   * - top's own hold at FF (sign-off)
     - +15.0 ps
     - +15.0 ps

The worst flat setup path is now inside the top, in the bitmap, and reads the
same in flat timing as in the flow's own report (+35.7 ps). Against R6's
+36.6 ps the flat setup margin is 0.9 ps smaller; R6's worst path was another
one.

The top's sign-off on this build passed every check but ``record``, whose
figures moved with the setup slack (+0.8 to +51.1 ps)::

  SIGNOFF FAIL dlc_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

The clean rebuild that follows renews the recorded figures (run R14).

R49: the frozen layouts again, and ECO pixel_ready
==================================================

The machine was new, so every level was built again. The run started at
05:31 from a clean clone of commit f12dafb with ``rtl/forward_unit.sv`` at its
frozen content (commit 8b284e7), beside the locked limits, at the Makefile's
thread counts (engine 4, forward unit 8, top 11). The clone was brought
forward to the ECO's commits while it ran, each time between the stages that
read the changed files, and no stage of the frozen layouts read a file that
changed. The steps are those of ``make signoff`` at commit 9a7f695, run by
their own targets.

Steps
-----

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result (R45)
   * - engine synthesis to views
     - 05:31 to 06:21
     - placed setup -12.8 ps, tree -43.3 ps, global routing -11.5 ps, routed 0 violations, hold +22.5 ps (R45 the same)
   * - engine sign-off
     - 06:38 to 07:00
     - SIGNOFF PASS, 28 passed; setup +15.6 ps, hold +3.9 ps at FF, cell area 4,575.9 um2 (R45 the same)
   * - forward unit synthesis to placement, tree build, global routing
     - 05:31 to 06:18
     - setup -36.1, -37.1 and -32.1 ps; hold +31.4 ps at global routing (R45 the same)
   * - forward unit detailed routing, final report
     - 06:19 to 07:01 (35 minutes in the router, peak 22.1 GB)
     - 0 violations; setup -19.0 ps, hold +11.4 ps (R45 the same)
   * - forward unit timing ECO and views
     - 07:01 to 08:15
     - routed clean, the route check's 529 markers found again in none of 135 windows; report hold +30.4 ps (R45 the same)
   * - forward unit ECO pixel_ready, first form
     - 08:15 to 08:47
     - the gate in two fillers' sites 0.31 um from the D pin, 8 nets rerouted over the other wires; the router stopped in its second pass (below)
   * - forward unit ECO pixel_ready, whole route, final report and views
     - 08:48 to 09:57
     - 63,206 nets routed again, 0 violations; the route check's 600 markers found again in none of 158 windows; report hold +30.1 ps
   * - forward unit sign-off, ECO configuration
     - 10:05 to 10:36
     - SIGNOFF PASS, 29 passed; setup +0.5 ps, hold +1.7 ps at FF, port skew 23.3 ps, IR 0.856% (R45, frozen configuration: +4.3 ps, +2.8 ps, 26.2 ps, 0.85%)
   * - top synthesis to global routing
     - 08:15 to 08:50
     - placed hold +6.2 ps, tree stage report -67.3 ps and -49.1 ps, global routing setup at least 0, hold +15.9 ps (R45 the same)
   * - top detailed routing, final report
     - 08:50 to 10:02 (62 minutes in the router, peak 15.3 GB)
     - 0 violations (R45 the same)
   * - top ECO, first session
     - 10:02 to 10:07
     - the levels aligned as in R45 (+50.5 ps, two buffers of 20.6 ps, then +4.9 ps); repair to setup +5.9 ps and hold +12.0 ps on the estimates, 118 cells changed, 2,071 nets to route; the router stopped on ``u_controller/u_golden/seed_sampled[10]/SE`` (DRT-1231), as R45's first session did
   * - top ECO, whole route of its placement
     - 10:07 to 11:19 (67 minutes in the router, peak 15.9 GB)
     - 31,137 nets routed again; 0 violations, 0 antenna nets, every net routed (FLW-1032)

The first form of the ECO
-------------------------

The first form rerouted only the two nets that the gate joins and the nets
of its neighbours, over every other wire. The detailed router went over the
whole block all the same (its first pass took 16 minutes and 23 GB at four
threads in a trial on the base layout), found 78 violations after its first
pass and 58 after its second (their places were not read), and stopped::

  [ERROR DRT-1231] Pin u_fft.g_stage\[0\].u_stage.delay_real\[1020\]$_DFF_P_/SE does not have access point

That register stands at (55.8, 35.6) um, 69 um across and 32 um down from
the gate, and none of its nets had been touched. Pin access found again
with the other wires in place leaves such a pin without a way in, as at the
top (R45). The ECO now takes every signal wire off and routes the block
again from global routing on the unchanged placement, as the forward unit's
timing ECO does in every run.

The trial on the base layout was stopped at 07:40, when it and the timing
ECO's router together held 45 of the 47 GB.

The ECO's sign-off
------------------

The first sign-off of the ECO configuration listed the filler cells as an
exception of the frozen check, and the check failed on it, since it does not
count filler cells as placed cells::

  FAIL  frozen       6 of 7 items passed, 107 s
          fail listed: 1 frozen.except names that match no change: FILLER*

Every kept item had passed. The exception was taken out (commit 00b8cd9),
that sign-off stopped, and the configuration signed off again from the
start::

  PASS  frozen       6 of 6 items passed
  PASS  goals        3 of 3 items passed
  SIGNOFF PASS forward_unit-pixel_ready: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - R45, timing ECO
     - R49, ECO pixel_ready
   * - setup at SS
     - +4.3 ps into FFT stage 2's multiplier
     - +0.5 ps, ``u_fft.g_stage[3]`` ``operand_real[12]`` into ``u_multiplier.high[0][22]``
   * - hold at FF
     - +2.8 ps, ``core_rst_n`` into the reset register
     - +1.7 ps, ``pixel_data[0]`` into ``pixel_data_q[0]``
   * - port skew at SS
     - 26.2 ps
     - 23.3 ps
   * - IR drop, the command's
     - 0.85%
     - VDD 0.856%, VSS 0.815%
   * - cell area
     - 8,380.3 um2
     - 8,380.4 um2
   * - frozen check
     - 
     - ports, placement, clock tree, pins, pin order and outline unchanged; 1 cell added, 0 moved or removed, 27,302 nets rerouted

With the whole route the worst setup slack fell by 3.8 ps, on a path that
does not pass the gate: the gate's own paths had +280.4 ps of setup and +27.1 ps of hold on
global-route parasitics.

.. image:: images/r49_forward_unit_pixel_ready.png

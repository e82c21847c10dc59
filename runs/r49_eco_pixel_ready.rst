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
   * - forward unit ECO pixel_ready, whole route
     - 08:48 to
     - 
   * - top synthesis to global routing
     - 08:15 to 08:58
     - placed hold +6.2 ps, tree stage report -67.3 ps and -49.1 ps, global routing setup at least 0, hold +15.9 ps (R45 the same)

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

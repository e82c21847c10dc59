R49: the frozen layouts again, and ECO pixel_ready
==================================================

The machine was new, so every level was built again. The run started at
05:31 from a clean clone of commit f12dafb with ``rtl/forward_unit.sv`` at its
frozen content (commit 8b284e7), beside the locked limits, at the Makefile's
thread counts (engine 4, forward unit 8, top 11). The clone was brought
forward to the ECO's commits while it ran, each time between the stages that
read the changed files, and no stage of the frozen layouts read a file that
changed. The steps are those of ``make signoff`` at commit 7badc19, run by
their own targets, except that the forward unit's ECO ran at commit 9a7f695
(the same script) and its sign-off at commit 00b8cd9 (the same
configuration).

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
   * - top variant pixel_ready and its views
     - 11:27 to 11:36
     - the ECO layout copied, the forward unit's ECO layout merged into its GDS; the first attempt stopped after the merge on a missing log folder (commit 7badc19)
   * - top sign-off, ECO configuration
     - 11:36 to 12:29
     - SIGNOFF FAIL, 25 passed; failed: slack, clocks, electrical (below), and frozen and goals on an error of the configuration; IR VDD 1.40%, VSS 1.56%, VDDA 0.25%; DRC on 415 of 2,072 windows and LVS pass
   * - exact-current IR
     - 12:29 to 12:44
     - engine VDD 0.88%, VSS 0.92%; forward unit 1.06% and 1.01% against its 1%; top VDD 1.20%, VSS 1.65%, VDDA 0.25%, sums 1.89% and 1.72%; the top's run was started by hand with the target's command line, since make does not run it after the forward unit's miss
   * - scan flush, flat timing, shift proof, final layout checks, four-state simulation and the negative cases
     - 11:36 to 11:49
     - scan flush passes at every level (the top's 16 chains, 25,391 flops); flat timing fails 13 of 89 items; the shift proof and the four-state simulation pass; the partitions' final checks fail on their clock insertion only, the top's pass; every negative case fails as it must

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

The top's sign-off
------------------

The whole route of the top ECO's placement routed clean, but it is not the
route that the ECO's repair was made for. One net of the pass controls,
``net8121`` from ``place8122`` to ``place8121`` (145 um apart), came out
with 303 um of M3 and 85 um of M2::

  fail slew/func/SS: 19 pins over; worst u_plane2/config_shift[2] 0.8833 ns (at most 0.32), place8121/A 0.8827 ns (at most 0.32)
  fail setup/func/SS: -0.030139 ns (at least 0), u_controller/config_shift[2]$_SDFFE_PP0P_/QN to u_plane3/config_shift[2]; 10 of 9224 endpoints miss, by 0.09187 ns in all
  fail hold/func/FF: -0.004302 ns (at least 0), u_controller/u_spectrum/write_data_held[94]$_DFF_P_/QN to station_table_address[0]$_DFFE_PP_/SI; 9 of 9220 endpoints miss, by 0.01317 ns in all
  fail port_skew/func/SS/core_clk: 0.048634 ns (at most 0.04705), u_result/result_data[13]$_DFFE_PP_/CLK at 0.6305, mean 0.5818; 6 of 74 port registers over

The frozen check stopped on ``error run: frozen.start is the final layout
itself``, since the top's variant pixel_ready is a copy of its timing ECO's
database, and the goal on the cells added then had no figure. The top's ECO
configuration no longer has either, and its sign-off was not run again.

Flat timing (``scripts/flat_timing.py``) reads the same setup miss
(-33.0 ps into ``u_plane3/config_shift_q[2]``) and the same hold miss
(-4.3 ps at FF), with the spread, own insertion and capture-cycle items of
R47 (spread 54.0 ps at SS, own insertion 204.7 to 210.7 ps, capture hold
-1.8 ps at FF).

The misses stand in signoff/pending. The next step is an ECO round on this
whole-routed database: slew and setup repair on its extracted parasitics,
and hold repair on the scan inputs, routed incrementally as the make target
does first.

Not run
-------

The hand-off set was not built from R49. R49 is no single ``make signoff``:
its steps ran by their targets in one clone, so that the ECO could be
written beside them, and the first sign-off of the forward unit's ECO
configuration was stopped to take out its unused exception.

.. image:: images/r49_placer_dhr_eco.png

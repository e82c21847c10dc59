R23: make signoff in one go
===========================

``make signoff`` of commit 98c2b2f ran whole, from a clean clone with a build
folder of its own, from 09:27 to 14:42, 5 hours 14 minutes. The clone stood beside the locked
limits, so the command's lock check applied at every level. Beside it ran
the trials of R24, at three and four threads. Partitions and top ran at the
thread counts that the Makefile pins (engine 4, forward unit 8, top 11).

Steps
-----

.. list-table::
   :header-rows: 1

   * - step
     - done at
     - result
   * - plane engine, RTL to views
     - 10:18
     - detailed routing 34 minutes
   * - plane engine sign-off
     - 10:45
     - SIGNOFF PASS, 27 passed; setup +7.8 ps, hold +5.4 ps, area 4,774.4 um2, power 35.80 mW, as in R21
   * - forward unit, RTL to GDS
     - 11:00
     - tree build 17 minutes, global routing 25, detailed routing 37
   * - forward unit's ECO and views
     - 12:11
     - the same steps and figures as R22's ECO (setup -37.4 ps and hold +15.8 ps in the flow's own timing before its detailed routing)
   * - forward unit sign-off
     - 12:49
     - SIGNOFF OPEN, 23 passed; open: routing, drc, slack, clocks (their pending rows); setup -39.1 ps, hold -4.3 ps at TT, port skew 91.8 ps, one M3.S.6 spacing, area 8,673.1 um2, power 50.92 mW, as in R22
   * - top, RTL to views
     - 13:34
     - placement 12:22 (setup -24.1 ps), tree build 12:27 (engines' branch +2 buffers, 9 delay buffers, test clock advanced by 19), global routing 12:40 (stage report +0.5 ps and +11.4 ps; the hold repair 15.6 ps short of its margin), detailed routing 48 minutes, 0 violations, as in R22
   * - top sign-off
     - 14:24
     - SIGNOFF FAIL, 23 passed (below)
   * - scripts
     - 14:42
     - below

The top's whole sign-off run::

   SIGNOFF FAIL placer_dhr (not signed off): 23 passed; failed: drc; open: ir, slack, clocks,
                electrical, levels
   fail setup/func/SS    -30.7 ps, u_controller/u_variance/variance_engine[0] to
                         u_controller/u_variance/variance_dark; 7 of 9,036 endpoints
   fail hold/func/FF     -18.5 ps (TT -6.3 ps), result_ready to u_result/result_data[20];
                         37 endpoints (shift: -14.5 ps at FF)
   fail port_skew/SS     72.6 ps (at most 47.05), u_controller/record_cycles[11]/CLK at 833.6 ps,
                         mean 761.0 ps; 72 of 73 port registers
   fail clock slew/TT    111.2 ps at u_controller/u_spectrum/write_data_held[69]/CLK; 32 of 3,564 pins
   fail slew/SS          3 pins over 320 ps, worst 328.1 ps at u_controller/u_spectrum/write_data_held[114]/D
   fail drop/VDD         3.35 %, 23.4 mV at u_phy (at most 2 %)
   fail rule/M3.S.6      1 at (129.84, 292.47) in placer_dhr: the forward unit's corner spacing
   fail levels           the forward unit's report says OPEN

The lock check applied and passed at every level. LVS, routing, the
register comparison with the RTL, equivalence, gate-level simulation, bench,
coverage, mutants, crossings, exceptions and the SDC checks pass. Power is
260.5 mW. The command wrote the top's figures to runs/signoff.csv
(``--record``); the partitions' figures were those already there. The
DRC miss had no pending row at the top; the row placer_dhr:drc now lists it.

The scripts:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``scan``
     - pass: engine 2 chains (3,622 flops), forward unit 4 (7,245), top 16 with the partitions (25,297)
   * - ``scan-negative``, ``shift-proof-negative``, ``check-final-negative``
     - pass (each bad input fails as it must)
   * - ``shift-proof``
     - pass, 8 flops
   * - ``ir``
     - pass: engine 0.81 % / 0.84 %, forward unit 0.89 % / 0.92 % (VDD / VSS); top VDD 1.68 %, VSS 1.63 %, VDDA 0.31 %, summed VDD 1.83 %, VSS 1.70 %
   * - ``flat-timing``
     - 11 of 42 items fail: setup -107.8 ps at SS from u_controller/u_golden/depth[52] into u_plane3/pass_depth_q[4]; spread 95.7 ps at SS and 65.1 ps at FF; partitions' own insertion 412.1 to 412.4 ps and 524.7 ps at SS; hold -36.6 ps at FF from result_ready (-12.2 ps in shift); broadcast, spectrum and sums pass
   * - ``check-final``
     - engine 39 passed, clock insertion 316.3 to 447.6 ps against 200 ps; forward unit 46 passed, clock insertion 364.2 to 560.6 ps; top all passed
   * - ``xcheck``
     - pass, 839 cycles

The target ended with make's error status, since steps failed, as it must
while checks are open. It ran in 5 hours 14 minutes at the pinned thread
counts, against about 6 hours 40 minutes estimated for R21's counts; the
forward unit's flow and ECO at eight threads (2 hours 44 minutes) stayed the
long pole.

Every level came out with the figures of its last run: the engine those of
R21, the forward unit and the top those of R22, which ran the same flow in
parts and at the same thread counts.

.. image:: images/r23_plane_engine_final.png

.. image:: images/r23_forward_unit_eco.png

.. image:: images/r23_placer_dhr_final.png

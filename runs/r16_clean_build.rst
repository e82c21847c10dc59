R16: every level from a clean checkout, and the channel at the strip
===================================================================

A clean clone of commit 5ac3b06 was built in an empty build folder with the
targets of ``make signoff``. The partitions ran side by side, four threads
each (``make signoff-plane_engine`` and ``make signoff-forward_unit``), and
started from commit 0100c66, whose partition sources and scripts are the same
as 5ac3b06's. The top followed with eight threads once the forward unit's
views were written (``make views-forward_unit place-placer_dhr``, then
``views-placer_dhr``).

Plane engine
------------

Rebuilt from RTL to GDS, the engine gives SIGNOFF PASS with the same
figures as R10, so the run repeats exactly at four threads::

   SIGNOFF PASS plane_engine: 26 passed
   setup_slack_ns=0.007812 hold_slack_ns=0.005387 cell_area_um2=4774.4 power_mw=35.798

The project's exact-current IR on it also repeats: VDD 0.81% and VSS 0.84%
against 1%, with 15.63 mW of standard cells at the workload and 5.20 mW of
SRAMs.

.. image:: images/r16_plane_engine_final.png

Forward unit
------------

The register comparison with the RTL, run alone on the finished base netlist
(before the ECO), passes every item::

   FAIL  rtl  7 of 8 items passed
         fail pending/*: nothing fails under the pending row forward_unit:rtl: remove the row

The one failing item is the stale pending row. R14 and R15 showed the ECO's
netlist failing the same comparison, and R15 showed that the port-clock step
is not the cause, so the cause lies in the rest of the ECO stage (hold
buffers and resizing on the routed database). It was not narrowed further.

The ECO variant's whole sign-off gives exactly R15's figures, so the ECO
also repeats at four threads::

   SIGNOFF FAIL forward_unit: 24 passed; failed: record; open: rtl, slack
   fail output_setup/func/SS -56.5 ps, g_slot[0].slot_data[0] to spectrum_data[0]; 44 of 145 endpoints
   fail setup/func/SS        -17.8 ps, stage 3 twiddle operand to its multiplier; 18 of 15,606
   fail hold/shift/SS        -15.7 ps, scan_en to u_fft.g_stage[0].u_stage.count[0]/SE; 5 endpoints
   fail hold/func/FF          -1.9 ps, multiplier product to a delay-line SI pin; 3 endpoints
   fail registers            459 of 5617 registers' next states differ (stage 0 delay lines)

The record item failed only because its pending row was stale: the run wrote
its figures to ``runs/signoff.csv``, which now holds R16's forward figures in
place of R11's, since R11's netlist is not what the committed flow builds.

.. image:: images/r16_forward_unit_eco.png

Top
---

With the registered ``S2`` of commit 5ac3b06, the top meets its placement
target at SS for the first time with the slice region in place::

   place  mission wns max -18.1   u_core_reset_core/reset_n_out to u_registers/engine_shift[3]
   cts    mission wns max -101.4  worst hold -126.4  (placement parasitics)

The divider path of R15 (-120.3 ps) no longer appears among the worst paths.
The worst placed path is now the core reset's fan-out into the register file.

Global routing did not converge. It ran three rounds of 30 extra iterations,
disabling the non-default rule of the clock trunks between rounds, and the
overflow at iteration 25 grew from the second round to the third (reports of
43 and 96 kB). The run was stopped in its fourth round. The congestion
reports put every overflowed cell in two places::

   Horizontal congestion  x 240 to 262 um, y 175 to 190 um  capacity 16 to 26, overflow 1 to 5
     srcs: head_data[*] u_receive_slice/_0008_ ... u_controller/u_spectrum/write_data_held[*] ...
   Horizontal congestion  x 170 to 260 um, y 98 um  overflow 1
     srcs: net:net8655   (wire8656 at (302.6, 98.0) to wire8655 at (169.1, 98.0))

The first is the west end of the slice region, where the channel between
``u_plane0`` and ``u_plane2`` meets the strip. The forward unit's spectrum
write, the FIFO's head word on its way to the slice, and the slice's own
input logic, which the region does not hold and which settles along the
channel towards the FIFO, all run east there on the channel's horizontal
tracks. The second is a long wire that placement's repair buffered straight
across ``u_plane2``, where only M7 is free and no horizontal track exists, so
it must detour through the same channel. R13, without the region, routed with
no overflow. The region therefore moves the slice's logic into the one
channel that the spectrum write must use, and a fix must keep that logic out
of the channel while the slice's registers stay at the parser.

A tree build with the partitions' clock pins held out of it, one tree for
registers, clock gates and SRAMs, a branch of its own for the partitions and
delay buffers to balance the two means (699.3 against 698.0 ps at SS) was
tried on the same placement and rejected: -183.0 ps of setup and -453.6 ps of
hold after the tree build, against -101.4 and -126.4 ps for the committed
tree build.

.. image:: images/r16_placer_dhr_place.png

.. list-table::
   :header-rows: 1

   * - figure (SS)
     - R15
     - R16
   * - top placed setup WNS, mission
     - -120.3 ps
     - -18.1 ps
   * - top setup after the tree build
     - -401.7 ps
     - -101.4 ps
   * - top hold after the tree build
     - -116.3 ps
     - -126.4 ps
   * - top global routing
     - not finished
     - did not converge (stopped in the fourth round)
   * - plane engine, whole sign-off
     - (R10) SIGNOFF PASS
     - SIGNOFF PASS, same figures
   * - forward unit ECO, sign-off setup and hold
     - -56.5, -17.8 and -15.7 ps
     - the same

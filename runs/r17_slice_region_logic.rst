R17: the whole receive slice in its region
==========================================

R16's global routing overflowed where the west channel meets the strip, at
the west end of the slice region. Only the slice's registers were held in the
region, so its input muxes, which take the FIFO's head word, settled along the
channel between the FIFO and the registers. The head word then ran through
the channel twice, once to the muxes and once on to the registers, beside the
forward unit's spectrum write, which has no other way to the strip.

The region now holds every cell of ``u_receive_slice`` except those that
drive a net into ``u_receive_fifo``. That leaves exactly one cell free, the
FIFO-side take, so that it can sit beside the FIFO and the FIFO's own take
still crosses the die once::

   [INFO FLW-0912] receive region holds 1935 instances, 0 left free
   [INFO FLW-0912] slice region holds 662 instances, 1 left free

This run was made in a working build folder at commit 5ca0131, on the
partitions' views of R16 (built from the same sources), with eight threads.

Stage reports at SS::

   place  mission wns max +17.2   worst hold +14.0
   cts    mission wns max -139.5  worst hold -341.0   (placement parasitics)
          setup: u_controller/pass_index[1] to the enable of u_golden's datapath gate
          hold:  scan_in[14] to u_result/result_data[28]/SI
   grt    mission wns max -12.9   worst hold -68.0    overflow 0, within the first 30 iterations

Global routing converges in its first round, where R16's ran three rounds
without converging. Setup at placement is met for the first time with the
slice in its region.

Detailed routing then ended with no violation (9,268 after the first pass,
1,289 after the second, 807 after the third, 18 in a late pass, and an empty
``5_route_drc.rpt``), with the stacked strip SRAMs now 2 um apart, where R13
had ended with 8 M4 spacing markers. A rerun of global and detailed routing
that the make targets started afterwards, on a view file copied in with a
new date but the same content, was stopped. The finishing stage, the views and
the top's sign-off had not run when this record was written.

After the tree build the gated registers stand apart from the ungated ones.
A trial on the same placement measured each gated group's mean arrival
against the ungated registers' 841.2 ps at SS: from 36.8 ps late to 91.3 ps
early (``u_divider``'s datapath gate). Delay buffers ahead of each early gate
brought every group within 15 ps, but the worst paths after the tree build
grew to -206.1 ps of setup (``result_ready`` into the result link) and
-260.8 ps of hold, so the trial was not kept. A tree build with the
partitions held out of it and a branch of their own (R16) did worse as well.
The enables of the clock gates lose the delay of the tree below each gate,
which the tree builder does not account for, and that remains open.

.. image:: images/r17_placer_dhr_grt.png

.. list-table::
   :header-rows: 1

   * - figure (SS)
     - R16
     - R17
   * - placed setup WNS, mission
     - -18.1 ps
     - +17.2 ps
   * - setup after the tree build
     - -101.4 ps
     - -139.5 ps
   * - hold after the tree build
     - -126.4 ps
     - -341.0 ps
   * - global routing
     - no convergence after three rounds
     - overflow 0
   * - setup and hold at global routing
     - not reached
     - -12.9 ps, -68.0 ps
   * - detailed-route violations
     - not reached
     - 0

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
new date but the same content, was stopped, and the finishing stage, GDS merge
and views ran on the first routing.

Final stage at SS (flow report)::

   mission wns max -21.3   u_controller/u_variance/active to square_selected[38]
   worst hold      -63.9   u_result/g_entry[3].entry_record[113] to u_result/result_data[49]

Whole sign-off of the top (eight jobs)::

   PASS  bench, coverage, mutants, gatesim, equiv, rtl, crossings, exceptions,
         grid, macros, placement, structure, parasitics, corners, power, lvs
   pass  sdc, constrained, routing   (their pending rows from R13 are now stale)
   open  slack   setup -21.3 ps (6 endpoints, the new square_selected register)
                 func hold -63.9 ps at SS, -91.7 ps at FF, result FIFO entries to result_data
                 shift hold -670.6 ps at SS, u_receive_fifo/read_gray[1] to
                   u_read_pointer_sync/stage_first[1]/D (36 endpoints)
                 shift output hold -13.1 ps at FF on scan_out[14]
   open  clocks  result link registers 113.1 ps from the mean against 47 ps;
                 clock slew 120 ps at TT on write_data_held clock pins against 60 ps;
                 word-clock flops 631.5 ps from the mean in shift against 500 ps
   open  electrical  3 pins over 320 ps of slew (367 ps at place7441/Y)
   open  ir      VDD 3.35% at u_phy (the command's 18 mA), VSS 2.67% at a strip clock buffer

DRC passes (3 of 3 items, after 57 minutes). The levels check fails: no run
of the partitions' own judged the GDS copies that the top read, because their
sign-off ran in R16's build folder. The record check compares with R13's
figures, since this run did not write its own::

   SIGNOFF FAIL placer_dhr: 21 passed; failed: routing, sdc, constrained, record;
                open: ir, slack, clocks, electrical, levels
   (routing, sdc and constrained fail only on their stale pending rows, since removed)
   setup_slack_ns=-0.021317 hold_slack_ns=-0.67058 cell_area_um2=3887.3 power_mw=67.273

The scan paths between the two clocks are gone: chain 15 holds the 608
word-clock flops alone. What remains in shift is the receive FIFO's read
pointer reaching its synchronizer's first stage, which in shift is clocked
through the test clock mux, 600 ps behind the core tree. That path is a D pin
that shift never loads, since scan enable selects the scan input, and it
needs an exception with that reason or a balanced word tree. The result
link's registers hang late on the register tree, which gives both the port
skew and the hold misses from the gated FIFO entries that feed them.

The project's scripts on R17:

- Scan flush of all 16 chains through the top and the partitions (25,297
  flops): pass.
- Final layout check: every item passes (30,456 signal nets on M1 to M7,
  SLVT 18.8%, core_clk insertion 288.6 to 967.6 ps at SS).
- Flat timing: the broadcast, spectrum, sums and controls groups pass at SS
  and FF in both modes (controls +42.4 ps at SS). It fails 10 of 42 items: the
  station-to-engine spread (109.9 ps at SS, 102.2 ps at FF against 30 ps), the
  partitions' own insertion at SS (415.6 to 547.2 ps against 200 ps), setup
  -45.0 ps inside the forward unit's base netlist, and the hold misses above.
- Exact-current IR: VDD 1.63% and VDDA 0.31% at the top pass, VSS 3.04% at
  ``clkbuf_3_7_0_core_clk_regs`` fails against 2%; summed over the levels VDD
  1.83% and VSS 1.70% pass against 3%. The run fails as a whole, since 301
  instances of the sign-off power list were not found in the database, so
  their power is missing from these figures. The cause was not looked into.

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

.. image:: images/r17_placer_dhr_final.png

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
   * - final setup and hold (sign-off, SS)
     - not reached
     - -21.3 ps, -63.9 ps (FF -91.7 ps, shift -670.6 ps)

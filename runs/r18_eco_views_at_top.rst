R18: every level in one build folder, the top on the forward unit's ECO
=======================================================================

A clean clone was built in an empty build folder. The partitions ran side by
side, four threads each (``make signoff-plane_engine`` and
``make signoff-forward_unit``), started at commit 23b7381; the clone was
brought forward to each later commit while they ran, and none of those
commits changes a partition's flow input (sources, flow scripts and
configurations), so their layouts are those of 23b7381. The partitions'
sign-off ran on the shift constraints of commit faaa36f and later. The top
followed with eleven threads (``make final-placer_dhr``) once the forward
unit's ECO views were written, at commit 78905e3.

Changes since R17:

- The forward unit's ECO gives ``scan_en`` the scan inputs' extra 13 ps of
  hold-repair margin, for R16's -15.7 ps at the SE pins in shift.
- The top reads the forward unit's ECO views and GDS, the layout that the
  forward unit's own sign-off judges. Up to R17 it read the base views, so no
  run of the forward unit stood for the GDS that the top held.
- The shift mode of every level holds ``scan_en`` at 1, as the specification
  defines it. Sign-off then no longer times the SE pins (15,854 timed
  endpoints at the engine against 19,483, and 31,502 at the forward unit
  against 38,759: the difference is one SE pin a scan flop).
- The top's shift mode cuts the hold check at the D pins of the read
  pointer's synchronizer, which take nothing in shift; ``make shift-proof``
  proves it on the final netlist.
- After the top's tree build, port registers further than 35 ps from the
  mean clock arrival get a buffer of their own fed nearer the mean, and the
  repair runs after that step.

Plane engine
------------

SIGNOFF PASS with the figures of R10 and R16, now with ``scan_en`` held in
shift::

   SIGNOFF PASS plane_engine: 26 passed
   setup_slack_ns=0.007812 hold_slack_ns=0.005387 cell_area_um2=4774.4 power_mw=35.798

Forward unit
------------

The base layout finishes at -45.0 ps of setup and -4.1 ps of hold at SS
(flow report). The ECO takes it to -20.5 ps after its repair at global
routing and routes it again with no violation. Its whole sign-off::

   SIGNOFF OPEN forward_unit (not signed off): 24 passed; open: rtl, slack
   fail output_setup/func/SS -59.1 ps, g_slot[0].slot_data[0] to spectrum_data[0]; 44 of 145 endpoints
   fail setup/func/SS        -20.2 ps, stage 3 twiddle operand to its multiplier; 17 of 15,606
   fail hold/func/FF          -1.3 ps, multiplier product to a delay-line SI pin; 3 endpoints
   fail registers            459 of 5617 registers' next states differ (stage 0 delay lines)
   setup_slack_ns=-0.059092 hold_slack_ns=-0.001334 cell_area_um2=8553.1 power_mw=50.92

The shift hold miss at the SE pins is gone, since ``scan_en`` is held in
shift; whether the extra margin alone would have removed it was not measured.

The output misses have a cause now. The worst path, from
``g_slot[0].slot_data[0]`` to ``spectrum_data[0]``, runs through six hold
buffers (190 ps) before the output inverter. Those buffers sit on a stem that
the slot register shares with two hold-critical loads: the write-data pin
``wd_in[0]`` of all eight corner-turn SRAMs (three more hold buffers on that
branch) and the SI pin of ``u_fft.g_stage[2].u_stage.g_rotate.valid_pipe[3]``
(four more on that branch). The hold repair lengthened the shared stem, and
the port path pays for it. Splitting the port's branch off at the register
before the hold repair would let the buffers go on the SRAM and scan branches
alone; that has not been tried.

The register comparison fails exactly as in R14 to R16: the RTL's and the
netlist's delay-line registers of FFT stage 0 are left unpaired (1,692 and
1,683 of them), so 459 next states read as different. The cause was not found.

.. image:: images/r18_forward_unit_eco.png

Top
---

Stage reports at SS::

   place  mission wns max -24.9   worst hold +14.8
          setup: u_receive_fifo/head_valid to head_data[50] (the FIFO's take)
   cts    mission wns max -128.4  worst hold -348.3   (placement parasitics)
          setup: u_result/record_count[2] to the enable of u_result/g_entry[3]'s clock gate
          hold:  u_result/g_entry[3].entry_record[41] to u_counters/malformed_count[9]/SI

The port register step after the tree build found 74 port registers and gave
eleven buffers to the 71 of them that were further than 35 ps from the mean
(FLW-0942, FLW-0943). The tree build itself inserted 102 delay buffers
(CTS-0036), eleven of them in a row ahead of the register tree's root. A path
read on the tree build's database (placement parasitics, SS) shows what that
does::

   u_unpacker/pixel_data[4]   clock at 1,298.1 ps   (register tree, leaf clkbuf_leaf_3_core_clk_regs)
   u_forward/core_clk         clock at   417.0 ps   (macro tree)
   u_result/g_entry[3] entry  clock at   800.0 ps   (behind its clock gate)
   u_counters/malformed_count clock at 1,302.3 ps   (register tree, a 186 to 380 ps leaf)

The forward unit's ECO view gives its registers 515 to 585 ps of insertion
at SS behind its clock pin (the engine's view 388 to 444 ps). The tree
builder balances the top's register tree against those macro arrivals and
puts the top's registers hundreds of picoseconds after both the partitions'
registers and its own gated groups. The setup paths from the top's
registers into the partitions and the hold paths from the gated groups into
the register tree follow from that.

Global routing converged without overflow in its first round (overflow 0,
4 min 32 s). Its timing repair then took 58 minutes (3,456 s) and ended at
-205.6 ps of setup, at ``u_forward/pixel_data[2]``, and at -54.2 ps of hold
as the repair counts it (with its 12 ps margin), at
``u_result/result_data[56]``, from 1,507 endpoints with hold misses. The
incremental routing after that repair (which had displaced cells by up to
28.6 um and raised placed wire length by 6%) then spent 27 minutes taking the
non-default rules off clock nets to relieve congestion (GRT-0273) without
ending, and was stopped. The top's detailed routing, finishing, sign-off and
the project's scripts on the top were not reached in this run.

.. image:: images/r18_placer_dhr_place.png

Project scripts on the partitions
---------------------------------

- Scan flush: the engine's two chains (2 x 1,811 flops) and the forward
  unit's four (3 x 1,811 + 1,812, on the ECO netlist) pass.
- Exact-current IR: the engine 0.81% VDD and 0.84% VSS (15.63 mW of cells at
  the workload, 99,578 instances), the forward unit's ECO 0.91% and 0.94%
  (17.41 mW, 176,604 instances); both pass against 1%, and every instance of
  the power list was found.

What follows
------------

R17's top, on the base views, finished at -21.3 ps of setup. With the ECO
views the tree builder's balance puts the top's registers too late. The next
top run needs a tree that reaches the top's ungated registers at the
partitions' register arrival (the pin arrival plus the view's insertion), not
later, and the gated groups at the same time; and the forward unit's output
branch split from its hold-critical loads before its hold repair.

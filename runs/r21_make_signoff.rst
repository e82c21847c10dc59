R21: make signoff from a clean clone, test clock advance, link logic trial
==========================================================================

Three things ran side by side: the first whole ``make signoff`` from a clean
clone, a top trial with the link logic placed by the forward unit's pixel
pins, and a top trial of the test clock step below on R20's placement. The
trials ran at seven or eleven threads, as given below, in build folders of
their own, on the plane engine's final views of R19 and the forward unit's
ECO views of R20.

make signoff
------------

The first run (commit 19a041d) stopped within minutes at both partitions'
floorplans::

   make[2]: *** No rule to make target '.../plane_engine/base/2_1_floorplan.sdc',
            needed by '.../plane_engine/base/2_floorplan.sdc'.

The target ran the two partitions as one ``make -j2``, and the job server
reached the flow's own makefile, which then asked for the floorplan's SDC
before the step that writes it had run. The target now starts the
partitions as two makes side by side, calls the flow with ``-j1`` at every
level, and runs each step after a failure so that one run lists every miss
(commit 7ec8a46). The second run of that commit is reported under
`Whole run`_ below.

Test clock advance
------------------

R20's shift hold miss at ``scan_in[15]`` (-200.4 ps at SS) came from the test
clock mux. In func its ``core_clk`` input is cut by case analysis, but the
tree builder still balanced the word-clock flops behind it as ``core_clk``
sinks, against an insertion that it aimed at before the top's delay chain
existed, and put 20 delay buffers of 33 ps ahead of the mux. In shift the
word-clock flops were clocked 690 ps after the mean of the top's registers.
After the clock is aligned, the top's tree step now moves the mux's input up
that chain one buffer at a time, measuring in shift (``test_mode`` at 1 for
the measurement only), until the word-clock flops see ``core_clk`` within half
a buffer of the mean (``flow/placer_dhr/test_clock_advance.tcl``)::

   FLW-0993 In shift the 96 word-clock flops see core_clk +617.7 ps from the top's mean.
   FLW-0994 Test clock advanced by 19 delay buffers; in shift the word-clock flops
            now see core_clk +25.6 ps from the top's mean.

On R20's placement (tree build at seven threads) the tree step's mission
figures are R20's own (setup
+1.1 ps after the joint repair, hold -81.3 ps and -27.9 ps after the hold
pass; stage report -131.3 ps against R20's -130.7 ps), since the mux input is
cut in func. In shift, with placement parasitics after the tree build:

.. list-table::
   :header-rows: 1

   * - hold in shift at SS
     - R20, sign-off
     - R21, after the tree build
   * - ``scan_in[15]`` to the word-clock chain's head
     - -200.4 ps
     - +381.8 ps
   * - ``scan_out[15]`` from its tail
     - +1,170.6 ps
     - +612.7 ps

With the word-clock flops at the mean, the write pointer reached the core
side's synchronizer up to 69.9 ps too early for hold in shift (link logic
trial, after the tree build); with the flops 690 ps late it had never come
near. That check is of a capture that shift never makes, as at the read pointer's synchronizer (R17):
with scan enable high the flops take their scan inputs. The shift
constraints now cut the hold check at the D pins of both pointer
synchronizers, and ``make shift-proof`` proves the cut for both on the final
netlist. Its good test netlist now carries a write pointer flop inside the
pattern and the lock synchronizer's flop, behind an AND gate, outside it; it
passes with 3 flops, and the bad netlist still fails on its 2 flops. On R20's
final netlist the proof passes with 8 flops.

Global routing on this trial's tree is given under `Trial at global routing`_.

Link logic by the forward unit (trial, not kept)
------------------------------------------------

R20's setup miss (-63.9 ps, ``u_forward/pixel_ready`` to the unpacker's pixel
registers) and flat timing's -119.2 ps into the forward unit's pixel input
both came from the unpacker sitting 240 um from the forward unit's pixel
pins. The unpacker's pixel registers, the frame tracker and the link counters
all take ``pixel_ready`` in the same cycle, and the parser and the slice feed
the unpacker in the same cycle. The trial fenced the slice, the parser, the
unpacker, the tracker and the counters (3,201 instances) in one region of
88 x 45 um between the receive logic and the forward unit's south edge, with
a 10 um strip kept free along that edge.

Worst setup into each group after the tree build, with placement
parasitics::

   unpacker pixel registers   +506.2 ps  (R20 sign-off: -63.9 ps)
   forward unit pixel inputs  +310.5 ps  (R20 flat timing: -119.2 ps)
   tracker half states         -10.1 ps
   first run: station to u_plane1 -337.5 ps, register file to the search -270.5 ps
   second run (register file and station held at the strip's west margin):
              station to u_plane1 -110.0 ps, search depth to u_plane0 -99.8 ps,
              result_ready into the result registers -320.3 ps

The handshake closes with room to spare once the link logic sits by the
pixel pins. The rest of the top did not follow. The placer drew the register
file and the table station towards the parser, and, with them held at the
strip, still drew the controller and the result link to the strip's south end
(picture below), 250 um from the result pins, where ``result_ready`` missed by
320 ps and global routing's repair stood at -513.5 ps on 533 endpoints before
it was stopped. A region for the result link under its pins failed twice:
once on one cell that a region edge off the site grid left outside
(``DPL-0033``), and once on the partitions' clock root buffer, which the
detailed placer would not put inside a region of which it is no member
(``DPL-0036``), so regions act as fences for every other cell. The trial was
stopped there and its regions were not kept; the next attempt needs the
controller and the result link held at the strip's north end without
covering the clock root's site.

.. image:: images/r21_link_region_cts.png

Trial at global routing
-----------------------

The same placement was carried through global routing at eleven threads,
once with the step and once without it (``make`` of the flow with the tree
step's hook minus the step), both on the forward unit's R20 ECO views, which
R20's top had not yet read. The tree build's repair gave the same figures in
both runs. Global routing and its repair::

   with the step     overflow 0; setup -94.3 ps at u_forward/pixel_data[2] (1 endpoint), hold met at 12 ps
   without the step  overflow 0; setup -147.5 ps at u_forward/pixel_data[2] (1 endpoint), hold met at 12 ps
   R20 (R19 views)   overflow 0; setup -16.7 ps at u_forward/pixel_data[2] (1 endpoint), hold met at 12 ps

The pixel handshake's one endpoint moves by tens of picoseconds with any
change to the netlist or the views, so the step neither caused nor cured it.
The stage report at global routing (its own layer parasitics) reads
-94.4 ps with the step and -148.0 ps without; with the step it also shows
``result_ready`` into the result registers at -69.0 ps (TNS -2,155.0 ps)
against -7.7 ps without (TNS -173.8 ps), through a data path 64 ps longer
after the repair, which the flow's own repair did not see as failing. In
shift, with global-route parasitics and the step, ``scan_in[15]`` holds by
+539.7 ps, ``scan_out[15]`` by +709.3 ps, and the worst hold in shift is
+51.5 ps (``station_table_write``'s scan input).

The run with the step was then routed (detailed routing 77 minutes at eleven
threads beside the whole run below, 0 violations, 15.3 GB) and finished, and
its timing checks were run by the command alone (``--only
slack,clocks,electrical``, so no sign-off)::

   SIGNOFF PARTIAL placer_dhr (not signed off): 0 passed; open: slack, clocks, electrical
   fail setup/func/SS  -85.1 ps, u_unpacker/pixel_data[2] to u_forward/pixel_data[2]; 44 of 9,036 endpoints
   fail hold/func/FF   -12.9 ps (TT -6.2 ps), u_controller/u_variance/g_capture[2].intensity_held[21]
                       to u_unpacker/skid_data[2]/SI; 4 endpoints (the same in shift)
   fail slew/SS        3 pins over 320 ps, worst 360.4 ps at place7581/Y
   fail clock slew/TT  82.1 ps at u_controller/u_spectrum/write_data_held[55]/CLK; 21 of 3,564 pins
   setup_slack_ns=-0.08512 hold_slack_ns=-0.012889

Shift hold at SS now passes, ``scan_in[15]`` included (R20: -200.4 ps). The
setup miss is the pixel handshake again, now in the direction into the
forward unit, whose R20 ECO views the top had not read before. The new hold
miss is a scan link from the controller's variance registers to the
unpacker's skid register, which the hold repair had left at its 12 ps margin
at global routing. Clock slew at TT fell from 160.9 ps on 34 pins to 82.1 ps
on 21. The command's exceptions, sdc and constrained checks, run alone on
the same layout, pass (the cut at the pointer synchronizers is listed as in
need of the project's proof), and ``scripts/shift_exception_proof.py``
passes on its final netlist with 8 flops. The other checks were not run on
this layout.

Flat timing (``scripts/flat_timing.py``) on this layout with the partitions'
final netlists and SPEF, the forward unit's from its R20 ECO::

   FAIL  setup all ss func: worst -317.3 ps (u_unpacker/pixel_data[2] -> u_forward/pixel_data_q[2]), TNS -1160.9 ps
   FAIL  spread ss: 46.4 ps (limit 30) over 100 station and 200 engine registers
   FAIL  spread ff: 52.4 ps (limit 30)
   FAIL  insertion: engines' own 412 ps, forward unit's own 547.6 ps (limit 200)
   FAIL  hold all ff func: worst -12.9 ps (the scan link above)
   FAIL  flat timing: 9 of 42 items failed

The shift hold at ``scan_in[15]`` that failed at FF in R20's flat timing
(-39.7 ps) passes. Into the forward unit's pixel register the handshake is
worse than at R20 (-119.2 ps); the unpacker's distance from the pixel pins
remains the top's main miss.

.. image:: images/r21_placer_dhr_test_clock_final.png

Whole run
---------

``make signoff`` of commit 7ec8a46 started at 21:26 in a clean clone with a
build folder of its own, beside the trials above. The clone had no locked
limits beside it, so the command's lock check did not apply there (it passes
in the checkout). Times and figures as read while it ran:

.. list-table::
   :header-rows: 1

   * - step
     - done at
     - result
   * - plane engine, RTL to views
     - 22:21
     - detailed routing 35 minutes, 13.2 GB
   * - forward unit, RTL to GDS
     - 23:28
     - tree build 25 minutes, detailed routing 65 minutes, 22.0 GB
   * - forward unit's ECO and views
     - 01:18
     - the same three clock gates advanced as in R20; -2.7 ps setup and +16.0 ps hold before its detailed routing, as in R20
   * - plane engine sign-off
     - by 01:52
     - SIGNOFF PASS, 26 passed; setup +7.8 ps, hold +5.4 ps, area 4,774.4 um2, power 35.798 mW, as in R19
   * - forward unit sign-off
     - by 02:03
     - SIGNOFF OPEN, 25 passed, open: rtl (459 registers of FFT stage 0's delay lines); setup +3.1 ps, hold +2.9 ps, area 8,657 um2, power 50.991 mW, as in R20
   * - top, RTL to global routing
     - 01:49
     - the tree build as in R20 (engines' branch +3 buffers, 11 delay buffers, top registers -10.1 ps from the partitions'); global routing without overflow, repair ending at -147.5 ps on u_forward/pixel_data[2], hold met at 12 ps, the same as the trial without the test clock step

Placed setup at SS (stage reports): engine -12.8 ps, forward unit -36.3 ps,
top -24.9 ps, all within the 47 ps of the placement target. Both partitions
came out of the clean clone with the figures of their last recorded runs.

The run was stopped in the top's detailed routing.

Completion at commit f0f6c96
----------------------------

The same clone was then updated to commit f0f6c96, which adds the
test clock step to the top's tree build and the shift constraint's cut at
the write pointer's synchronizer, and changes nothing that a partition or the
top's placement reads, and the rest of the target's steps were run as targets of their own:
``make -k views-placer_dhr``, then ``make -k signoff-run-placer_dhr`` beside
the scripts (``scan scan-negative flat-timing shift-proof shift-proof-negative
check-final check-final-negative xcheck``), then ``make -k ir``. The flow kept
the top's placement, whose inputs had not changed, and built the tree anew
(03:17 to 04:44, detailed routing 0 violations). The partitions' sign-off
reports above stood; they were not run again.

The tree build, global routing and the layout came out as in the routed
trial of the test clock step above, and so did the command's timing checks::

   SIGNOFF OPEN placer_dhr (not signed off): 23 passed; open: ir, slack, clocks, electrical, levels
   fail setup/func/SS   -85.1 ps, u_unpacker/pixel_data[2] to u_forward/pixel_data[2]; 44 of 9,036 endpoints
   fail hold/func/FF    -12.9 ps (TT -6.2 ps), u_controller/u_variance/g_capture[2].intensity_held[21]
                        to u_unpacker/skid_data[2]/SI; the same in shift
   fail slew/SS         3 pins over 320 ps, worst 360.4 ps at place7581/Y
   fail clock slew/TT   82.1 ps at u_controller/u_spectrum/write_data_held[55]/CLK; 21 of 3,564 pins
   fail drop/VDD        3.35 %, 23.4 mV at u_phy (at most 2 %)
   fail levels          the forward unit's report says OPEN (register comparison)

Shift hold at SS passes at the top's first whole sign-off with the test
clock step (R20: -200.4 ps). DRC, LVS, routing, the register comparison with
the RTL, equivalence, gate-level simulation, bench, coverage, mutants,
crossings, exceptions and the SDC checks pass. Power is 260.8 mW. The lock
check did not apply, as in the partitions' runs.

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
   * - ``xcheck``
     - pass, 839 cycles
   * - ``flat-timing``
     - 9 of 42 items fail, the figures of the routed trial above
   * - ``check-final``
     - engine: 39 passed, clock insertion 316.3 to 447.6 ps against 200 ps; the recipe then stopped, so the forward unit's and the top's checks were run separately on the same layouts: forward unit 46 passed, clock insertion 327.0 to 572.5 ps; top all passed. The target now has one step a level (commit f00edfe).
   * - ``ir``
     - partitions pass (engine 0.81 % / 0.84 %, forward unit 0.91 % / 0.94 %); the top's drops pass (VDD 1.15 %, VSS 1.47 %, VDDA 0.31 %; summed 1.83 % and 1.70 %), but the run fails on 298 instances of the power list that its lookup missed; with the lookup of commit 5bb9314 on the same layout every instance is found (223,396) and the run passes: VDD 1.11 %, VSS 1.41 %, VDDA 0.31 %, summed VDD 1.83 %, VSS 1.70 %

The run took 4 hours 23 minutes from the start to the top's global routing,
and 2 hours 34 minutes from the top's tree build to the end of the IR step.
In one go the target would take about 6 hours 40 minutes, with the forward
unit's four-thread flow and ECO (3 hours 52 minutes) as its long pole, which
is too long for a working day. The forward unit is pinned at eight
threads from commit 9ca27dc on.

.. image:: images/r21_placer_dhr_make_signoff_final.png

R22: forward unit with packed delay lines and its pixel input by the channel
============================================================================

R21's whole sign-off left two misses that trace to the forward unit: its
register comparison with the RTL, and the top's pixel handshake with it.
This run rebuilt the forward unit from its RTL with both causes removed, at
eight threads, in a clean clone of commit 154d032 with a build folder of its
own.

Register comparison
-------------------

In R14 to R21 the forward unit's comparison with the RTL failed on 459
registers, all behind FFT stage 0's delay lines::

   fail registers: 459 of 5617 registers' next states differ from the RTL
   note: 1692 registers of the RTL have no partner: u_fft.g_stage[0].u_stage.delay_imag[63][15], ...
   note: 1683 registers of the final netlist have no partner: u_fft.g_stage[0].u_stage.delay_imag[0][100], ...

The netlist names gave the cause. The delay lines were unpacked arrays, which
Yosys inferred as memories and then widened: stage 0's imaginary line of 64
words of 17 bits came out as 8 words of 136 bits, so its registers were named
``delay_imag[0..7][0..135]`` where the RTL has ``delay_imag[0..63][0..16]``.
The lines of stages 1 to 5 were widened the same way. The check paired most
of these registers by their function, and a variant of R20 passed, but most
runs failed. Listing stage 0's line under ``[[retimed]]`` (a trial, not kept)
only moved the failure to stage 1's line (306 registers).

Commit 9ca27dc declares the lines as packed arrays, which are not inferred as
memories, so every register keeps one name a bit on both sides. The check
then passes on the synthesized netlist::

   PASS  rtl          7 of 7 items passed, 281 s

The forward unit's bench, coverage and mutants pass on the new RTL (``signoff
run --only lock,design,bench,mutants,coverage``, 5 passed).

Pixel input by the channel
--------------------------

R21's setup miss in the pixel handshake (-85.1 ps at sign-off, -317.3 ps in
flat timing) came from the distance between the forward unit's pixel pins
on its south edge and the unpacker, which sits with the parser in the
channel between the west engines (DR-18), some 280 um away. Commit 9ca27dc
moves the pixel, frame abort and configuration pins to the forward unit's
east edge just below the horizontal channel (DR-20).

A trial at four threads placed the forward unit with only the pins moved
(placed setup -27.9 ps against R21's -36.3 ps) and then the top on that
placement's abstract. The top's placer put the unpacker's cells around
(212.5, 183.5) um, 67 um from the pins at (159.7, 169) um, against 280 um in
R21, and the top placed at -16.2 ps (R21: -24.9 ps). The tree was not built
on that trial, since the placement abstract has no clock insertion to
balance against. The top's floorplan check now wants the pins on the east
edge within 25 um below the channel, and it fails on R21's layout and passes
on the trial.

Forward unit run
----------------

The first tree build of the new floorplan missed setup by 133.2 ps::

   FLW-0932 u_corner_turn.g_bank[0].u_sram.u_macro clocked through sram_clock_buffer_0
            from clkbuf_0_core_clk_regs (level 10), 217.6 um away.
   sram_clock_buffer_0/Y    390.9 ps   (clock at the SRAM 805.9 ps, capture flops 470.3 ps)

With the logic gathered towards the east edge, the register tree came out
one level shallower, and every corner-turn SRAM's clock buffer hung from its
root on an unbuffered wire of 70 to 218 um. The SRAM clock arrived up to
335 ps after the capture flops' clock. Commit 154d032 puts repeaters along
such a branch every 80 um, for the forward unit alone (the engine's tree is
built as before). The run went on from the tree build.

.. list-table::
   :header-rows: 1

   * - stage
     - R21 (commit 7ec8a46, four threads)
     - R22 (commit 154d032, eight threads)
   * - placement, setup at SS
     - -36.3 ps
     - -86.2 ps
   * - tree build, mission setup / hold
     - -37.7 / -25.9 ps
     - -38.0 / +13.5 ps (first build: -133.2 / -12.3 ps)
   * - global routing, mission setup / hold
     - -53.3 / +17.8 ps
     - -33.8 / +31.4 ps
   * - detailed routing
     - 65 minutes, 0 violations
     - 35 minutes, 0 violations
   * - base layout, mission setup / hold
     - -45.0 / -4.1 ps
     - -20.7 / +11.9 ps
   * - ECO layout, flow's report (setup / hold)
     - +3.1 / +13.0 ps
     - -38.9 / +1.9 ps
   * - sign-off
     - +3.1 / +2.9 ps, open: rtl
     - -39.1 / -4.3 ps; failed: slack, clocks, routing, drc, rtl (its pending row only)

The forward unit's whole sign-off run on its ECO layout (``-D
variant=eco``)::

   SIGNOFF FAIL forward_unit (not signed off): 21 passed; failed: rtl, routing, drc, slack, clocks
   fail output_setup/func/SS  -39.1 ps, word_address[8] to spectrum_address[8]; 9 of 145 endpoints
   fail setup/func/SS         -38.9 ps, u_corner_turn.g_bank[0].u_sram.u_macro/rd_out[49]
                              to u_corner_turn.read_data[17]; 8 of 15,606 endpoints
   fail hold/func/TT          -4.3 ps (FF -0.1 ps), pixel_data[10] to pixel_data_q[10]; 3 endpoints
   fail port_skew/func/SS     91.8 ps (at most 47.05), pixel_data_q[8]/CLK at 451 ps, mean 359.3 ps;
                              171 of 179 port registers over
   fail routing, drc          1 M3 corner-to-corner spacing (M3.S.6) at (122.93, 190.95) um
   fail rtl                   nothing fails under the pending row forward_unit:rtl: remove the row

The register comparison with the RTL passes: the row that listed its
failure is now the only thing that fails there. The same run passes bench,
coverage, mutants, equivalence, gate-level simulation, LVS, crossings,
electrical, IR and power (50.92 mW, area 8,673.1 um2).

The run traded R21's met timing for the comparison. Three causes stand out
in the reports, none of them fixed yet:

- The SRAM clock still hangs from the register tree after its eight delay
  buffers, and arrives 220 ps after the read registers' gated datapath clock
  (559.4 ps against 338.7 ps in the ECO's report), so the bank read of
  bank 0 misses by 38.9 ps. Taking the SRAM clocks from ahead of the delay
  buffers would give that time back; the SRAMs' write side then starts on the
  later register tree, which gives it the same time less.
- The port registers sit on leaves 90 ps after the mean clock arrival, which
  the tree builder's gated datapath trees now pull earlier. The ECO's port
  clock step moved only 17 of them. Both the port skew and the output budget
  at ``spectrum_address`` follow from it.
- The ECO's detailed routing left one M3 corner spacing that the command's
  deck finds and the router does not.

.. image:: images/r22_forward_unit_eco.png

Top on R22's forward unit
-------------------------

The top was built on the forward unit's R22 ECO views and R21's engine (the
engine's inputs are unchanged since commit 7ec8a46), at eleven threads, in
the same clone. Its placement, tree build and global routing, set against
R21's whole run:

.. list-table::
   :header-rows: 1

   * - stage
     - R21 (forward unit's pins on the south edge)
     - R22 (pins on the east edge)
   * - placement, setup at SS
     - -24.9 ps
     - -24.1 ps
   * - after the tree build, into the forward unit's pixel inputs
     - -131.3 ps
     - +235.9 ps
   * - after the tree build, ``pixel_ready`` to the unpacker / tracker
     - +63.9 / +45.0 ps
     - +258.5 / +289.9 ps
   * - global routing, repair
     - overflow 0; setup -94.3 ps at u_forward/pixel_data[2], hold met at its 12 ps margin
     - overflow 0; setup +0.6 ps, hold repair ending at -15.6 ps on u_result/record_count[2] (its 12 ps margin unmet)
   * - global routing, stage report (setup / hold)
     - -94.4 / +20.2 ps
     - +0.5 / +11.4 ps

The figures after the tree build come from placement parasitics with the
flow's own constraints, not the command's port budgets. The tree step moved
the test clock mux's input by 19 buffers (+20.5 ps from the mean in shift,
``FLW-0994``). The pixel handshake, R21's main miss, now holds with more
than 230 ps at that stage, and global routing's repair ends with setup met
at every endpoint.

Detailed routing ended with 0 violations after 43 minutes, and the
layout was finished and its views written by 08:00. The command's timing
checks alone on it (``--only slack,clocks,electrical``, so no sign-off)::

   SIGNOFF PARTIAL placer_dhr (not signed off): 0 passed; open: slack, clocks, electrical
   fail setup/func/SS    -30.7 ps, u_controller/u_variance/variance_engine[0] to variance_dark;
                         7 of 9,036 endpoints
   fail hold/func/FF     -18.5 ps (TT -6.3 ps), result_ready to u_result/result_data[20];
                         37 endpoints (shift: -14.5 ps at FF)
   fail port_skew/SS     72.6 ps (at most 47.05), u_controller/record_cycles[11]/CLK at 833.6 ps,
                         mean 761.0 ps; 72 of 73 port registers
   fail clock slew/TT    111.2 ps at u_controller/u_spectrum/write_data_held[69]/CLK; 32 of 3,564 pins
   fail slew/SS          3 pins over 320 ps, worst 328.1 ps

No path of the pixel handshake is among the misses (R21: -85.1 ps on 44
endpoints). The worst setup path is now inside the controller's variance
unit, and the hold misses and the port skew sit at the result link, whose
registers the tree now clocks 73 ps after the top's mean. Flat timing
(``make flat-timing``) fails 11 of 42 items::

   FAIL  setup controls ss func: worst -107.8 ps (u_controller/u_golden/depth[52] -> u_plane3/pass_depth_q[4])
   FAIL  spread ss: 95.7 ps (limit 30); spread ff: 65.1 ps
   FAIL  insertion: engines' own 412.4 ps, forward unit's own 524.7 ps (limit 200)
   FAIL  hold all ff func: worst -36.6 ps (result_ready -> u_result/result_data[20]); shift -12.2 ps

Its worst setup path is no longer the pixel handshake (R21: -317.3 ps into
the forward unit's pixel register) but a search depth into engine 3, and the
spread of the station and engine registers doubled (R21: 46.4 ps at SS).
The exact-current IR script (``make ir``, with the power lists of this
top's and the forward unit's sign-off runs) passes: top VDD 1.68 %, VSS
1.63 %, VDDA 0.31 % at 18 mA, summed VDD 1.83 % and VSS 1.70 %, forward unit
0.89 % and 0.92 %. The top's worst pin is a register tree buffer
(clkbuf_3_6_0_core_clk_regs), at 10.61 mV against R21's 6.97 mV.

A whole sign-off run of this top followed (``signoff run
signoff/placer_dhr.toml -j 6``, without ``--record``), 08:01 to 09:00::

   SIGNOFF FAIL placer_dhr (not signed off): 22 passed; failed: drc, record;
                open: ir, slack, clocks, electrical, levels
   fail drc      1 M3.S.6 corner-to-corner spacing at (129.84, 292.47) um, the forward
                 unit's own error at (122.93, 190.95) um in its frame
   fail record   setup, hold and excepted endpoints differ from the figures on record,
                 which are R20's in this clone
   fail levels   the forward unit's report says FAIL; the engine's report predates the
                 change to rtl/forward_fft_stage.sv
   open ir       VDD 3.35 % at u_phy, as in R21

Slack, clocks and electrical read as in the timing checks above. LVS,
routing, the register comparison, equivalence, gate-level simulation, bench,
coverage, mutants, crossings and the SDC checks pass.

.. image:: images/r22_placer_dhr_final.png

.. image:: images/r22_placer_dhr_pin_trial_place.png

The first picture is the routed top on R22's forward unit, the second the
trial placement on the forward unit's placement abstract:
the link logic sits in the channel between the west engines, and the pixel
wires run straight from it to the forward unit's east edge.

R20: the top routed and signed off on the forward unit's ECO views, clock gates advanced in the forward unit's ECO
================================================================================================================

The top ran in the partitions' build folder of R19 at eleven threads, on the
plane engine's final views and the forward unit's ECO views of R19, from
synthesis to GDS and a whole sign-off run, with the flow of commit 6d6cf02
(whose last edits, to comments only, were made while the run went on). The forward
unit's ECO ran again on R19's base layout at four threads, as a variant of
its own (``eco2``), with the clock gate step below, and then once more
(``eco3``) with a setup pass after the hold repair as well. The plane engine was not
run again.

Top
---

The trial of R19 stopped in the hold repair after the tree build at
``u_result/result_data[28]/SI``. Read with the flow's clock wire model (M5),
the result registers hung on a leaf that a third-level branch fed together
with 17 other leaves over a 90 um square; its input slewed to 267 ps, and the
registers were clocked 105 ps after the mean. The joint setup and hold repair
then spent its 3,000 hold iterations on that one chain head, fed from
``scan_in[14]``, and stopped. Three changes followed:

- the tree build takes four fixed H-tree levels (``-num_static_layers 4``);
  in the trial setup after the tree build went from -6.4 to +0.3 ps and the
  hold repair started from -150.3 ps instead of -176.8 ps;
- a hold-only repair pass follows the joint one after the tree build and
  after global routing;
- global routing takes a 22% layer adjustment, after the first attempt at
  25% ended with 83 overflows (73 on M6) at the west end of the receive
  slice's region, where the slice, the parser and their hold buffers fill the
  channel between the west engines; the router proposed the value itself
  (GRT-0704).

Flow log::

   FLW-0977 Engines' branch lengthened by 3 buffers of 23.3 ps for 73.5 ps.
   FLW-0979 Partition registers at 841.4 ps, the top's registers at -249.4 ps from them.
   FLW-0980 11 delay buffers between the clock port and the top's tree, 22.7 ps each.
   FLW-0981 The top's registers at -10.1 ps from the partitions' registers at SS.
   after the tree build: setup +1.1 ps; hold -81.3 ps after the joint pass, -27.9 ps after the hold pass
   global routing: overflow 0; repair: setup -16.7 ps at u_forward/pixel_data[2], hold met at its 12 ps margin
   detailed routing: 0 violations in 39 min, 15.3 GB

The hold repair placed 5,894 hold buffers after the tree build and 6,226 by
the end of global routing, against 39,360 instances after placement.

Sign-off::

   SIGNOFF FAIL placer_dhr (not signed off): 24 passed; failed: record; open: ir, slack, clocks, electrical, levels
   fail setup/func/SS  -63.9 ps, u_forward/pixel_ready to u_unpacker/pixel_data[0]; 53 of 9,036 endpoints
   fail hold/shift/SS -200.4 ps (TT -77.4, FF -14.8), scan_in[15] to u_link_reset_word/reset_n_out/SI; 1 endpoint
   fail slew/SS        2 pins over 320 ps, worst 335.6 ps at _161_/Y
   fail clock slew/TT  160.9 ps at u_spectrum/write_data_held[5]/CLK against 60 ps; 34 of 3,564 pins
   fail drop/VDD       3.35% (23.4 mV at u_phy)
   fail levels         forward_unit: its last sign-off report (R19) says FAIL
   setup_slack_ns=-0.063869 hold_slack_ns=-0.20037 cell_area_um2=3884.7 power_mw=261.08

Every func hold check passes at SS, TT and FF (R17: -63.9 ps at SS and
-91.7 ps at FF at the result link), and so do the result link registers'
distance from the mean clock arrival (R17: 113.1 ps against 47 ps), the
word-clock flops' distance in shift, the VSS drop (R17: 2.67%), LVS, DRC,
the crossings, equivalence, the register comparison with the RTL, the bench
on the netlist and the mutants. The ``record`` failure is the pending row
``placer_dhr:record``, under which nothing fails now; it is removed.

The setup misses are the pixel handshake. The forward unit's ``pixel_ready``
leaves its south edge at 968.8 ps and runs through seven wire buffers
(about 500 ps) to the unpacker, which the placer had put with the parser in
the channel between the west engines and in the strip, and back to the
unpacker's pixel registers, which hang on an early leaf (693 ps). Flat
timing shows the other direction as well: -119.2 ps from
``u_unpacker/pixel_data[2]`` to the forward unit's input register.

A trial in a build folder of its own fenced the unpacker into an INCLUSIVE
region of 84 x 30 um under the forward unit's south edge, where its pixel
pins are. Global placement put its 764 instances there, but detailed
placement failed (DPL-0036) on four cells of the register file's lane
controls (``u_registers/lane_invert[2]`` and its logic, and a slew buffer).
Global placement had left them over the forward unit's body, just above the
region, and every legal row within the detailed placer's reach lay inside the
region. A second trial kept a 10 um strip free along the forward unit's edge
(region 84 x 25 um). It placed, but the repair after the tree build ended at
-310.6 ps on 420 endpoints (TNS -33.4 ns), at
``u_tracker/half_state[0][1]``. The frame tracker takes the unpacker's
``first_pixel_taken`` and ``frame_release``, which the unpacker forms from
``pixel_ready`` in the same cycle, so with the unpacker at the forward unit
that handshake crosses the die instead; the failing paths themselves were
not read. Wherever the unpacker sits, one of its two same-cycle handshakes
is long, so the fix likely belongs in the RTL (a register on those outputs,
for which this report would be the reason the frozen RTL asks for). The trial was
stopped at global routing and the region was not kept.

The shift hold miss is the word-clock chain's head. In shift the word-clock
flops are clocked from ``core_clk`` through the test clock mux, and the tree
builder put seven delay buffers (about 230 ps) ahead of the mux's clock
input. The flow repairs hold in mission mode only, where ``scan_in[15]`` is
timed against ``word_clk``.

.. image:: images/r20_placer_dhr_final.png

Project scripts on the top::

   scan flush     25,297 flops on 16 chains, all pass (the partitions' final netlists linked in)
   shift proof    4 flops pass on the final netlist
   floorplan      all 72 checks pass (final stage); SLVT 18.0% of the top's cells
   flat timing    10 of 42 items fail:
                  setup -119.2 ps at SS, u_unpacker/pixel_data[2] to u_forward/pixel_data_q[2]
                  station and engine spread 52.4 ps at SS, 49.9 ps at FF (limit 30; R17: 109.9 and 102.2)
                  partitions' own insertion at SS 412 ps (engines) and 548 ps (forward unit) against 200 ps
                  hold -3.6 ps at FF from result_ready to u_result/result_data[3]
                  shift hold -39.7 ps at FF at scan_in[15]
   exact IR       top VDD 1.20%, VSS 1.53%, VDDA 0.31%; summed VDD 1.83%, VSS 1.70%, all pass;
                  the run fails as a whole: 298 instances of the power list not in the database
                  (R17: VSS 3.04% failed, 301 missing)

Forward unit
------------

R19's sign-off miss ran from FFT stage 3's operand register into its
multiplier. The operand register sits behind the stage's clock gate, which
the tree builder had padded with five delay buffers; the multiplier's
registers sit behind the datapath gate, which it had not. The capture
therefore came 70 ps before the launch. Paths into the stage's registers had
73 ps of slack at the least.

The ECO now starts with a step that moves each clock gate whose registers
launch failing paths one delay buffer up its chain, as far as the worst
capture into the same registers keeps 20 ps. On the base database it moved
three gates::

   FLW-0990 g_slot[3].u_slot_gate.u_cell advanced by 1 delay buffers; launch slack now about 16.9 ps, capture 532.5 ps.
   FLW-0990 u_fft.g_stage[1].u_stage.u_stage_gate.u_cell advanced by 1 delay buffers; launch slack now about 9.8 ps, capture 41.0 ps.
   FLW-0990 u_fft.g_stage[3].u_stage.u_stage_gate.u_cell advanced by 1 delay buffers; launch slack now about -10.8 ps, capture 43.6 ps.
   repair at global routing: setup -7.5 ps after the setup repair (R19: -12.8), -20.5 ps after the hold repair

Sign-off of that variant::

   SIGNOFF OPEN forward_unit (not signed off): 27 passed; open: slack
   fail setup/func/SS -2.1 ps, stage 2 twiddle_imag[8] to its multiplier's high[1][22]; 4 of 15,606 endpoints
   setup_slack_ns=-0.00214 hold_slack_ns=0.003696 cell_area_um2=8637.5 power_mw=50.969

Stage 2's gate was not moved: on the base database its registers launched
no failing path, and the misses in stage 2 appeared only after the ECO's
repair.

The hold repair still cost the setup repair 13 ps (-7.5 to -20.5 ps at
global routing). The ECO now legalizes and routes the hold buffers, runs a
setup pass that keeps every buffer, and repairs hold once more (15 more
buffers); at global routing mission setup then stood at -2.7 ps and hold at
+16.0 ps. This is the ECO as committed, and its result stands as the
forward unit's ECO variant. Sign-off::

   SIGNOFF FAIL forward_unit (not signed off): 26 passed; failed: rtl
   fail registers: 459 of 5617 registers' next states differ from the RTL (FFT stage 0's delay lines)
   setup_slack_ns=0.003089 hold_slack_ns=0.002896 cell_area_um2=8657 power_mw=50.991

Setup, hold, outputs, slew, clocks, IR, DRC, LVS, equivalence with the
synthesized netlist, the gate-level bench and the mutants all pass. The
register comparison fails exactly as in R14 to R18 (1,692 RTL and 1,683
netlist registers of stage 0's delay lines without a partner), although the
variant without the setup pass passed it; what in the setup pass brings the
failure back was not found. The first run of this sign-off also failed on
the stale pending row ``forward_unit:slack``, which was removed, and was
stopped and started again.

.. list-table::
   :header-rows: 1

   * - forward unit ECO, sign-off
     - R19
     - R20, gate step
     - R20, gate step and setup after hold
   * - setup at SS
     - -14.4 ps (16 endpoints)
     - -2.1 ps (4)
     - +3.1 ps
   * - hold
     - +3.8 ps
     - +3.7 ps
     - +2.9 ps
   * - register comparison
     - pass
     - pass
     - fail (459 registers)
   * - standard-cell area
     - 8,653.6 um2
     - 8,637.5 um2
     - 8,657.0 um2

.. image:: images/r20_forward_unit_eco.png

The top above read R19's ECO views, not these.

Not run
-------

The top's own timing views and a whole ``make signoff`` were not run in
R20.

R24: port and SRAM clock steps (trials)
=======================================

Two trials of clock steps for the misses that R22 left, run beside the
whole ``make signoff`` of R23 on R22's databases (commit 154d032), each in a
build folder of its own: the top's tree build and global routing with a port
clock step, and the forward unit's ECO with the port clock step measured
again after its routing and an SRAM clock step. The scripts are those of
the commit that this record lands with.

Top: port registers' leaves
---------------------------

R22's routed top on R22's forward unit failed port skew (72.6 ps against
47.05 ps) and hold at FF (-18.5 ps from ``result_ready`` into ``u_result``).
The port registers, the result link's among them, sat on the ungated
register tree's leaves 61 to 73 ps after the mean of the top's registers at
SS (R22's extracted parasitics); the leaves' own stage took about 150 ps.

The tree step now runs the partitions' port clock step after the test clock
step (``flow/placer_dhr/cts_post.tcl``), with ``PORT_CLOCK_MOVE_LEAVES``: a
late group's whole leaf takes its input from the buffer up its branch that
gives back the group's offset, and a second pass, measured again, moves the
leaves that are still late. New buffers of their own are not used at the
top; an earlier trial of those hung 345 ps of wire below a far branch point.

From R22's placement, at four threads (R22's top ran at eleven, so the
tree and the repairs are not the same as R22's)::

   FLW-0945 Leaf clkbuf_leaf_27_core_clk_regs, its port registers 69.9 ps off the mean at their
            middle: fed from clkbuf_2_3_1_core_clk_regs/Y, about 62.3 ps earlier.
            (four leaves so; seven more 50.8 to 58.0 ps off moved one level, 44.7 ps)
   FLW-0945 Leaf clkbuf_leaf_38_core_clk_regs, its port registers 86.3 ps off the mean at their
            middle: fed from clkbuf_2_3_1_core_clk_regs/Y, about 79.4 ps earlier.
            (second pass: the seven leaves moved to the level's first branch had
            loaded it and came out later; they moved one level further)

Port registers' offsets from the mean at SS, measured by the same rule as
sign-off's port skew (``::clock_arrival``):

.. list-table::
   :header-rows: 1

   * - stage
     - R22
     - R24 trial
   * - after the tree build (placement parasitics, M5 clock wires)
     - not measured
     - -25.0 to +23.6 ps
   * - global routing
     - not measured
     - -23.3 to +21.1 ps
   * - routed, sign-off
     - 72 of 73 over 47.05 ps, worst 72.6 ps
     - not run

Global routing had no overflow. Its repair ended at setup +0.2 ps, and hold
0.4 ps short of the 12 ps margin (R22: 15.6 ps short). The stage report at
SS in mission mode reads setup -4.3 ps, from ``result_ready`` into
``u_result/result_data[45]``, whose capture register now sits near the mean,
and hold +24.2 ps (R22: +0.5 ps and +11.4 ps). The trial stopped at global
routing.

.. image:: images/r24_placer_dhr_port_trial_grt.png

Forward unit: SRAM clocks and a second port clock pass
------------------------------------------------------

R22's forward unit missed setup on corner-turn bank 0's read (-38.9 ps: the
SRAM clock, taken from the register tree after its eight delay buffers,
arrived 220 ps after the read registers' gated clock) and on the output
budget at ``spectrum_address[8]`` (-39.1 ps), and port skew (91.8 ps, 171 of
179 port registers). Probes on R22's databases found why the ECO's port clock
step had not held the port registers: its own repair and routing moved the
arrivals it had measured. Between R22's routed database and its ECO, the
mean clock arrival at SS fell from 420 to 359 ps; the datapath gate's
registers came 48 ps earlier, FFT stage 3's 92 ps, the ungated registers
not at all. The clock root's buffers came out of the ECO's repair as SLVT
cells, and the delay buffers behind them switched faster.

The trial reran R22's ECO from R22's routed forward unit, at three threads,
with two new steps:

- SRAM clock advance (``flow/sram_clock_advance.tcl``): an SRAM whose clock
  arrives later than its read registers' earliest clock less 20 ps
  (``SRAM_CLOCK_LEAD``) takes its own branch from further up the register
  tree, at the first buffer that gives the time back. Before the ECO's
  repair, on R22's parasitics::

     FLW-0952 u_corner_turn.g_bank\[0\].u_sram.u_macro clock 546.5 ps, read registers from
              449.5 ps: branch sram_clock_repeater_0_1 moved from clkbuf_0_core_clk_regs to
              delaybuf_19_core_clk, about 143.6 ps earlier.
     FLW-0953 8 SRAM clock branches advanced.        (40.0 to 143.9 ps)

- A second port clock pass after the ECO's detailed routing, on extracted
  parasitics, with the SRAM clock advance again, then detailed routing of
  the nets whose pins moved (a trial stage, not landed)::

     FLW-0947 port_clock_buffer_3: 12 port registers 115.4 ps off the mean at their middle;
              input moved from clkbuf_0_core_clk_regs/Y to delaybuf_20_core_clk/Y.
              (six buffers 86.9 to 115.6 ps late)
     FLW-0946 g_slot[0].u_slot_gate.u_cell: 32 port registers 53.2 to 54.4 ps from the mean;
              clock advanced by 2 buffers, about 63.7 ps.       (all four input slots)
     FLW-0957 u_corner_turn.g_bank\[0\].u_sram.u_macro clock 417.4 ps, read registers from
              401.6 ps: branch sram_clock_repeater_0_1 moved from delaybuf_19_core_clk to
              delaybuf_18_core_clk, about 36.6 ps earlier.
              (all eight, 9.0 to 52.8 ps later than their target, moved 35.6 to 84.6 ps)
     FLW-0949 7 clock nets routed again after the trim.

The ECO's first pass ran the port clock step of R22 (new buffers fed
from ``clkbuf_0_core_clk_regs``, the input slots' gated leaves moved to their
trees' roots). In the ECO's own timing, both corners, before its detailed
routing: setup -35.1 ps, hold +14.0 ps with ``scan_en`` free (R22: -37.4 ps,
+15.8 ps); after detailed routing, extracted, in mission mode and before
the second pass: setup -16.7 ps, hold -3.1 ps. The second detailed routing
took four optimization rounds and ended with 0 violations.

The command, ``--only slack,clocks,routing,electrical``, on the result:

.. list-table::
   :header-rows: 1

   * - check
     - R22 ECO (and R23)
     - R24 trial
   * - setup at SS
     - -39.1 ps, output budget at ``spectrum_address[8]``; -38.9 ps, bank 0 read
     - -56.2 ps, ``skip_count[1]`` to ``pixel_ready`` (33 endpoints); the bank reads and the output budgets pass
   * - hold
     - -4.3 ps at TT, ``pixel_data[10]``
     - -34.4 ps at FF, -31.4 ps at TT, -26.0 ps at SS, ``config_row_offset_q[5]`` to ``row_offset[5]`` (29 endpoints at FF)
   * - port skew at SS
     - 91.8 ps, 171 of 179 over 47.05 ps
     - 17.2 ps, passes
   * - clocks, routing
     - fail (port skew; one M3 corner spacing)
     - pass (the command fails them only on their now empty pending rows)
   * - electrical
     - pass
     - pass

The SRAM clock advance and the second pass did what they were for: the bank
reads, the output budgets and port skew pass. The second pass, with no
repair after it, moved port registers by up to 116 ps after hold and setup
had been repaired around them: the configuration registers launch that
much earlier into ``row_offset`` (hold) and ``pixel_ready`` captures earlier
(setup). The landed ECO keeps the SRAM clock advance before its repair and
leaves the second pass out; a second pass needs a repair and routing after
it, which is the next trial. The forward unit's first pass now moves gated
leaves by their offset (``move_leaf``), which ran in the top trial and in a
test of the second pass on R22's layout, not in this trial.

.. image:: images/r24_forward_unit_eco_trial.png

The landed ECO on the same database
-----------------------------------

The ECO of commit 5436c12 (first port clock pass with leaf moves and gate
advance, SRAM clock advance, no second pass) was then run from R22's routed
forward unit, at four threads. The first pass moved no gated leaf (no
buffer up a slot leaf's branch gave back its offset); it advanced the four
input slots' gates by one delay buffer each::

   FLW-0946 g_slot[0].u_slot_gate.u_cell: 32 port registers 40.2 to 41.2 ps from the mean;
            clock advanced by 1 buffers, about 32.6 ps.        (all four slots, 39.5 to 43.2 ps)
   FLW-0957 u_corner_turn.g_bank\[0\].u_sram.u_macro clock 546.5 ps, read registers from
            449.5 ps: branch sram_clock_repeater_0_1 moved from clkbuf_0_core_clk_regs to
            delaybuf_19_core_clk, about 143.6 ps earlier.      (eight branches, 40.0 to 143.9 ps)

It routed with 0 violations. The flow's report reads setup -26.8 ps
(``spectrum_done`` output) and hold -1.9 ps at SS. The command, ``--only
slack,clocks,routing,electrical``:

.. list-table::
   :header-rows: 1

   * - check
     - R22 ECO (and R23)
     - landed ECO
   * - setup at SS
     - -39.1 ps (9 outputs), -38.9 ps (bank 0 read)
     - -29.0 ps at the ``spectrum_done`` output (1 of 145), -17.8 ps inside FFT stage 3 (39 endpoints); the bank reads pass
   * - hold
     - -4.3 ps at TT
     - -1.9 ps at SS (one SI pin), +1.7 ps at TT, +4.6 ps at FF
   * - port skew at SS
     - 91.8 ps, 171 of 179 over
     - 118.0 ps at ``config_row_offset_q[6]``, 33 of 179 over
   * - routing
     - one M3 corner spacing
     - passes
   * - electrical
     - pass
     - pass

The SRAM clock advance holds the bank reads. The port registers on the new
port buffers, which the first pass feeds from ``clkbuf_0_core_clk_regs`` on
the routed database's arrivals, come out up to 118 ps late after the ECO's
repair and routing: the first pass alone does not hold them, as the probes
above predicted.

.. image:: images/r24_forward_unit_landed_eco.png

R15: receive slice fenced at the strip, word-clock chain, forward ECO re-tapped
===========================================================================

R13 left the top open on scan paths between the two clocks, slew at the word
clock's mux, eight M4 spacing markers between stacked SRAMs and a placement
that holds the receive slice beside the parser only by chance. R14 left the
forward unit open on setup at its outputs and on the register comparison. This
run changed both levels at commit 0100c66. Its databases and layout pictures
were lost with the machine before they were committed, so this record gives
the figures that were read from the reports at the time, and R16 builds the
same commit again from a clean checkout.

Top changes:

- The slice's registers (``SDFH*`` cells under ``u_receive_slice``) are held in
  an inclusive region of 50 x 5.94 um in the west channel beside the strip, at
  the top edge of ``u_plane2``. A region that also held the parser and the
  unpacker gave -330.2 ps, since the parser's loop with the tracker then
  crossed the region's edge. An exclusive region left a spectrum-path cell
  stranded inside it (``DPL-0036`` on ``u_receive_slice/_0607_``).
- The word-clock flops form chain 15 alone. In func, ``scan_in[15]`` and
  ``scan_out[15]`` are timed on ``word_clk`` at 40% and 65% of its period from
  the mean arrival, the other scan ports on ``core_clk``.
- The 2.27 ns slew at ``u_word_clock_mux/_2_/A`` was on the ``test_mode`` net,
  which case analysis had kept from repair, not on ``word_clk``. After scan
  stitching the placement hook lifts the case analysis, repairs the design and
  sets it again. The lane and reference-clock nets stay unbuffered.
- Slew margin 20% and capacitance margin 10% in repair, for the routed slews
  that ran up to 20% past the placement estimates in R13.
- Two SRAMs of a strip stack stand 2.016 um apart instead of abutting, for the
  eight M4 spacing markers at their common edge.

Top figures at SS (stage reports)::

   place  mission wns max -120.3   u_controller/u_variance select to variance_dark / divider
                                   (fanout 36, wire-dominated)
   cts    mission wns max -401.7   u_tracker half_state to the enable of a u_golden clock gate
                                   worst hold -116.3

The receive path met its timing with the region in place. The worst placed
path moved into the controller, whose variance select now fans out 36 loads
over a spread-out divider. After the tree build, a clock gate of
``u_golden`` hangs on the tree that the tree builder keeps for macro sinks
(partitions and clock gates), at about 583 ps, while the register tree that
launches the path reaches its flops at about 1,240 ps behind 13 delay
buffers that balance it against the partitions' insertion. Global routing then
spent two rounds of 30 extra iterations on overflow while routing the clock
nets and had not converged when the machine stopped, so the cause of the
overflow was not read.

Forward unit ECO (variant eco, four threads), with leaves below a clock gate
re-tapped whole instead of split, and a 12 ps hold margin except at the scan
inputs::

   flow, final    mission wns max -48.7   spectrum_data outputs, six hold buffers on the path
                  worst hold -9.6 (scan_en free)
   sign-off       SIGNOFF OPEN, 25 checks pass
     fail  output_setup/func/SS  -56.5 ps (44 of 145)
     fail  setup/func/SS         -17.8 ps (18 of 15,606)
     fail  hold/func/FF           -1.9 ps
     fail  hold/shift/SS         -15.7 ps (scan_en to SE pins)
     fail  rtl                   459 registers differ, FFT delay lines unpaired

No delay-line register changed its clock net in this ECO, yet the register
comparison fails exactly as in R14, so the port-clock step is not its cause.

The project's IR script had charged each partition the power of Liberty's
default activity (209 mW for the forward unit, 77 mW for an engine), which
inflated R13's top figures of 6.81% and 5.82%. It now charges the power that
the partition's own run drew. The engine's own result is unchanged
(0.81% and 0.84%).

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - R15
   * - top placed setup at SS
     - -8.4 ps (R13), -123.0 ps (committed flow of a14ea74)
     - -120.3 ps
   * - top setup after the tree build, placement parasitics
     - -93.6 ps (R13)
     - -401.7 ps
   * - forward setup at outputs, sign-off
     - -68.8 ps (R14)
     - -56.5 ps
   * - forward setup inside, sign-off
     - -13.1 ps (R14)
     - -17.8 ps
   * - forward hold, sign-off
     - +1.1 ps (R14)
     - -15.7 ps (shift), -1.9 ps (func, FF)
   * - forward cell area
     - 8,971.9 um2 (R14)
     - 8,552.4 um2

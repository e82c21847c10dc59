Placer-DHR verification notes
=============================

The self-checking testbench drives the top level through the PHY's model and
compares every result record with the bit-exact model's vectors (tests/cases).
The partitions are tested where they stand, inside the top, so their mutants
are judged at the top's ports. These notes give the surviving mutants for
which no test at the ports can exist, with the argument for each. A survivor
that a test can reach gets a test instead.

Forward unit at its own ports
-----------------------------

The top's parser offers no pixel in the first cycles after a core reset,
nor the next frame's first pixel right after a frame, so the forward unit's
pixel port is also tested alone (``forward_unit_tb``). Every case checks
``pixel_ready`` in every cycle against the port table from the power-up reset
on, each of a frame's 1,024 spectrum words against the model, and
``spectrum_done`` 8,512 cycles after the frame's last pixel.

* ``forward_ports``: pixel 0 offered from the first cycle after
  ``core_rst_n`` rises and held until ``pixel_ready`` takes it, then the other
  16,383 pixels one per cycle.
* ``forward_next_frame``: a frame, then the next frame's first pixel offered
  from the cycle after the 16,384th and held until it is taken, then its
  other pixels. The second frame has its own pixels (case file
  ``forward_second_frame``).
* ``forward_reset``: ``core_rst_n`` at 0 for four cycles in the middle of a
  frame's pixels, then a whole frame.

The RTL of ECO pixel_ready passes all three. The RTL of the ECO as R49 built
it (commit 1ad2aae) and the frozen RTL fail all three in the cycle after the
first edge of the power-up reset, where ``pixel_ready`` is still 1. With that
check left out, R49's RTL fails ``forward_ports`` and ``forward_next_frame``
in the cycle after the frame's last pixel, where ``pixel_ready`` is still 1
(the next frame's first pixel is then lost and the second frame gives no
spectrum), and ``forward_reset`` in the cycle after the reset's first edge.

The command's bench check does not run an extra bench, so ``make
bench-forward-ports`` runs the three in CI, on the ECO's RTL. Their runs
count for the mutants and coverage of the forward unit's ECO configuration.
They cover one pair of offsets, without gaps in ``pixel_valid`` or
``frame_abort``.

Surviving mutants
-----------------

Lines of ``forward_unit.sv`` are those of the ECO's RTL copy, eight lines on
from the frozen file after its pixel-ready logic.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - level, mutant
     - place
     - why no test at the ports shows it
   * - plane_engine 2
     - ``engine_corner_turn.sv:35`` (the read feeding ``write_word``)
     - The mutated bit reaches only the sign-extension bits 79 to 74 of the
       stored word. Reads use bits ``SAMPLE_WIDTH-1:0`` of each half, so no
       read ever returns it.
   * - plane_engine 6, 98
     - ``clock_gate.sv`` of the stage-1 and stage-5 delay lines, clock always on
     - The difference needs a gap inside a phase's valid samples. The
       broadcast runs 4,096 cycles without a break, the flush starts the cycle
       after the last sample, phase B reads every cycle, and each phase starts
       with a restart whose first-half samples refill the line before it is
       read.
   * - plane_engine 109
     - datapath clock gate always on
     - The gate is already open from the registered pass start to the sums.
       Between passes every flop it clocks is refilled after the next pass
       start, or changes only on a clear or a valid sample.
   * - plane_engine 95
     - ``plane_engine.sv:265``
     - The sums are equal whenever ``sum_valid`` is high. The top captures them
       only on ``sum_valid`` and uses them only after all four engines report.
   * - forward_unit 27
     - ``forward_fft_stage.sv:252``, stage-1 positive saturation gives 0x7FFE
     - Saturation needs a stage-1 input of at least 32,767.1. Row inputs reach
       at most 32,762.3, so the row phase cannot saturate. In the column phase
       the largest stored row bin found is 32,760 (a full-scale row, every
       column offset, and a hill climb from it), against 32,764.8 needed. This
       rests on bounds and searches, not a proof: a rounding-error bound still
       leaves about 15 LSB of doubt.
   * - forward_unit 90, 108
     - a pixel accepted, or a frame started, outside its states
     - The top sends pixels only for an accepted frame, starts a frame only
       after ``spectrum_done``, clears ``pixel_valid`` on release and holds the
       next first pixel back past an abort. At the unit's own ports the
       interface allows ``pixel_valid`` only for the pixels of an accepted
       frame, the first of them with ``pixel_first``.
   * - forward_unit 91
     - ``forward_unit.sv:296``
     - ``block`` is read only while ``output_active`` is set, which an abort or
       a reset clears, and a frame start zeroes it first. The top uses
       ``spectrum_address`` only with a write.
   * - forward_unit 105
     - ``forward_unit.sv:287``
     - During the skip windows only slot 0 is reloaded, and the real position-0
       output overwrites it. No write is added, and the top samples
       ``spectrum_data`` only on ``spectrum_write``.
   * - placer_dhr 100
     - ``forward_unit.sv:287`` (``skip_count == 8'd0`` stuck at 1)
     - Shown equal at the top's ports by a bounded proof.
   * - placer_dhr 110
     - ``pixel_unpacker.sv:133`` (the skid register's hold)
     - The skid register never holds a word in this design, since the forward
       unit is ready for every pixel of an accepted frame. The argument stands
       alone: its proof did not finish.

Tests added for survivors
-------------------------

- The ``config`` case loads the phasor table a quarter turn ahead, which
  leaves plane power unchanged in exact arithmetic but moves stage-5
  saturation to the imaginary part (engine mutant 17), and writes SIDEBAND
  during the transform, which must not reach the frame in flight (forward
  mutant 107).
- The ``overflow`` case delivers headers back to back behind cut frames, so a
  parser without its one-cycle hold after a register write fails it (DR-17).
- The ``forward_ports`` case checks the forward unit's outputs while
  ``core_rst_n`` is low, which catches a stray ``spectrum_write`` on reset
  (forward mutant 19, ``forward_unit.sv:347``), a survivor while the unit was
  tested only inside the top.
- Every frame record's search cycles are compared with the model's: 51,034
  for a record that finds room, and 65,535 for the ``backpressure`` case's
  record, which waits for room longer than the 14,501 cycles that saturate
  the field. A search counter that stops counting
  (``focus_controller.sv:175``) fails nine of the twelve runs.
- The ``link_reset`` case also cuts nine frames with a link reset that
  starts 0 to 8 core cycles after the frame's last word leaves the PHY, so
  that the reset meets every cycle of a word's pixels, and sends a whole
  frame after each. An unpacker that keeps ``pixel_valid`` through a reset
  or release (``pixel_unpacker.sv:134``) offers the forward unit a pixel
  with ``pixel_first`` in every cycle of the reset. The unit starts a frame
  on it and waits for pixels that never come, and every later header is
  dropped, so ``link_reset`` fails. In a trial, the core reset and both resets together at the same
  nine offsets did not show this fault. The unpacker leaves those resets
  two cycles before the forward unit's ``pixel_ready`` rises, and its first
  cycle out of reset clears ``pixel_valid``.

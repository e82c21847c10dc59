R51: capture-cycle hold at the read pointer's synchronizer
==========================================================

Flat timing of R50 missed hold by 1.7 ps at FF in the capture cycle, on the
four paths from ``u_receive_fifo/read_gray[3:0]`` into the first stage of the
read pointer's synchronizer. In the capture cycle that stage is clocked from
``core_clk`` through the word clock's test mux, and no flow step times this
mode. Each path is a ``read_gray`` register, an inverter and the
synchronizer's reset gate (an AND2x2 in SLVT) ahead of the D pin::

  u_receive_fifo/read_gray[0]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)    46.5  379.9
  u_receive_fifo/_1792_/Y (INVx1_ASAP7_75t_R)                         10.3  390.6
  u_receive_fifo/u_read_pointer_sync/_23_/Y (AND2x2_ASAP7_75t_SL)     10.8  401.5

The top's ECO now ends with a step on the routed database (commit 509c825,
``flow/placer_dhr/capture_hold.tcl``), which gives each of the four gates the
RVT flavor of its own cell. The flavors share footprint and pins, so no
wire changes. The step stops if it finds other than four first-stage
registers, or a gate driver that is not a single cell. A trial on R50's final
netlist with the four cells renamed, in flat timing's two capture sessions,
gave +2.2 ps at FF and +35.0 ps at SS.

The run started at 16:25 in R49's clone at commit 509c825, on R50's routed
ECO database, with the steps of ``eco-placer_dhr`` that follow its route,
then the views, the variant pixel_ready, the top's sign-off and the scripts.
The partitions are R49's.

Steps
-----

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result (R50)
   * - capture-hold step, final report, GDS merge, views, variant pixel_ready
     - 16:25 to 16:35
     - 4 gates swapped (FLW-1070, FLW-1075); report setup and hold as R50
   * - flat timing, scan flush, shift proof, final layout check
     - 16:35 to 16:45
     - flat timing fails 8 of 89 items (R50: 10); the other three pass
   * - top sign-off, ECO configuration
     - 16:35 to 17:25
     - SIGNOFF PASS, 29 passed, every figure as R50
   * - exact-current IR of the top
     - 16:45 to 16:51
     - VDD 1.27%, VSS 1.63%, VDDA 0.25%, sums 1.89% and 1.72%, as R50
   * - hand-off set and its negative case
     - 17:42
     - 42 files, none missing, empty or of the wrong format; the negative case fails on its two files

Flat timing
-----------

::

  PASS  hold all ff capture: worst +2.2 ps (u_receive_fifo/read_gray[0]$_SDFFE_PP0P_/QN -> u_receive_fifo/u_read_pointer_sync/stage_first[0]$_SDFF_PP0_/D), TNS 0.0 ps
  PASS  hold core_to_word ss capture: worst +35.0 ps (u_receive_fifo/read_gray[0]$_SDFFE_PP0P_/QN -> u_receive_fifo/u_read_pointer_sync/stage_first[0]$_SDFF_PP0_/D), 4 endpoints, 608 word-clock flops
  FAIL  flat timing: 8 of 89 items failed

.. list-table::
   :header-rows: 1

   * - item
     - R50
     - R51
   * - capture-cycle hold at FF, read pointer's first stage
     - -1.7 ps
     - +2.2 ps
   * - capture-cycle hold at SS, the same paths
     - +23.3 ps
     - +35.0 ps
   * - capture-cycle setup at SS, the same paths (bounded by one core period)
     - +9,442.9 ps
     - +9,428.7 ps
   * - items failed
     - 10 of 89
     - 8 of 89

Every other item reads as in R50. The eight that fail are the station and
engine spread (67.1 ps at SS, 60.6 ps at TT, 52.7 ps at FF against 30 ps)
and the five partitions' own insertion at SS (204.7 to 210.7 ps against
200 ps), which stay in signoff/pending.

The top's sign-off
------------------

::

  PASS  slack        36 of 36 items passed
  PASS  drc          3 of 3 items passed, 3021 s
  SIGNOFF PASS placer_dhr-pixel_ready: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup (+4.7 ps at SS), hold (+9.7 ps at FF), port skew (46.3 ps), the
worst signal slew (284.2 ps), the command's IR (VDD 1.399%, VSS 1.541%,
VDDA 0.254%) and the recorded figures in runs/signoff.csv are those of R50.
None of the worst paths that the command reports passes the swapped
gates.

Not run
-------

R51 is no single ``make signoff``: it continues R50's top from its routed
ECO database, and the partitions' databases, sign-offs and exact-current IR
are R49's. The capture-hold step has not run after a route in one make
target.

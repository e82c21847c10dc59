R52: pixel_ready in the cycle after a frame's last pixel, and the stations' control clock
=========================================================================================

The forward unit took the next frame's first pixel in the cycle after a
frame's 16,384th and dropped it. ``pixel_ready`` was registered from the next
state, which learns of the frame's last pixel only from ``pixel_valid_q``, a
cycle after its transfer, so ``pixel_ready`` was 1 in a cycle in which the
frame control took nothing. The same held in the first cycle of a core reset,
before the registered reset reached the ready register. The ECO's RTL now
recognizes the last transfer at the port, from the counts and the pixel in
``pixel_valid_q``, and clears ``pixel_ready`` for the next cycle, and ANDs
the ready register's input with ``core_rst_n`` (commit 19c4b17). The port
bench's new cases ``forward_next_frame`` and ``forward_reset`` fail on R49's
RTL and pass on this one.

On the forward unit's timing-ECO layout the ECO script places R49's AND2 and
eight more gates (four ORs and a NOR3 over the count registers' QN, an XOR,
an AND4, an AOI21 and an AND2 ahead of the ready register's D pin) in filler
sites and routes the block again on that placement. The gates feed from
registers' outputs, since the count registers' D pins arrive about 960 ps
after the edge at SS and a trial on them missed setup by 232 ps on
placement estimates.

On the top, R51's spread of 67.1 ps at SS was set by the east station's
``valid`` and ``first`` registers at 621.9 ps, 28 ps after that station's data
registers. Both stations' control registers are ungated and hang on leaves of
the top's register tree. A step after the capture-hold step (commit 22dcb93)
gives those two leaf buffers their SLVT flavor, which keeps footprint and
pins. Trials in flat timing's sessions on R51's netlist also sped the
branches of ``u_plane2`` and ``u_plane3``, the west station's delay buffers
and the east station's: at FF they took hold in flat timing to -0.3 ps
(``station_table_data[0]/SI``) and to +0.2 ps from ``result_ready``, and they
were left out.

The run started at 19:16 in R49's clone, on R49's forward timing-ECO layout and
R51's routed top, with the steps of ``make signoff`` that follow the routes.
The engine is R49's.

Steps
-----

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result (R49 or R51)
   * - forward unit ECO pixel_ready, whole route
     - 19:16 to 20:24 (34 minutes in the router, peak 24.9 GB, 8 threads; the route check 20 minutes)
     - 9 gates placed, 63,206 nets routed again, 15,420 violations after the first pass and 0 after the 24th; the route check's 597 markers found again in none of 162 windows; 0 antenna nets
   * - final report
     - 20:24 to 20:28
     - setup -8.5 ps at SS, ``u_fft.g_stage[3]`` ``operand_real[12]`` into ``u_multiplier.high[0][22]``, 4 endpoints (R49: +0.5 ps at sign-off on that path)
   * - setup step by threshold flavor (commits e59661b, 5bb376f), final report, views
     - 20:48 to 20:57
     - 22 cells one flavor faster (13 RVT to LVT, 9 LVT to SLVT), setup +2.1 ps, hold unchanged
   * - forward unit sign-off, ECO configuration
     - 20:58 to 21:27
     - SIGNOFF PASS, 29 passed
   * - stations' control clock step on R51's routed top, final report, GDS merge
     - 19:30 to 19:37
     - 2 leaf buffers to SLVT (FLW-1082)
   * - variant pixel_ready of the top, top sign-off
     - 20:58 to 21:57
     - SIGNOFF FAIL on levels alone (below)
   * - hand-off set and its negative case
     - 22:01
     - 42 files, none missing, empty or of the wrong format; the negative case fails on its two files
   * - flat timing, scan flush, shift proof, final layout check, four-state check
     - 21:27 to 21:40
     - flat timing fails 8 of 89 items (R51: 8); the others pass but the partitions' insertion item of the final layout check, as in R49
   * - exact-current IR, forward unit and top
     - 21:20 to 21:53
     - forward unit VDD 1.06%, VSS 1.01%; top VDD 1.28%, VSS 1.63%, VDDA 0.25%
   * - top sign-off again
     - 21:58 to 22:50
     - SIGNOFF PASS, 29 passed

The setup step
--------------

The whole route left the FFT stage-3 multiplier's path 9 ps worse than R49's
route. The step times the routed block on extracted parasitics and takes the
cells that drive a pin on a path below 5 ps one flavor faster, RVT to LVT
and LVT to SLVT, registers, clock gates and clock buffers aside. It checks
that every swapped cell keeps its size and pin shapes::

  [INFO FLW-1088] Round 1: 22 cells one flavor faster, worst setup 2.1 ps.
  [INFO FLW-1088] Round 2: 0 cells one flavor faster, worst setup 2.1 ps.
  [INFO FLW-1086] 22 cells take a faster flavor of their own cell.

Its first version wrote the database that it had timed. Extraction orders
each net's wires again and drops the router's patches, and the GDS merge then
drew four M2 stubs 6 nm short. The forward unit's sign-off found them::

  FAIL  lvs          6 of 7 items passed, 198 s
        fail gds/wires: 4 wires, vias or pins of the database are missing from the GDS: on M2 at 74.676 78.957 um, ...

The step now makes its swaps on a second copy of the database as the router
wrote it. The final DEF's nets then equal those of the route, 22 component
lines differ, and LVS passes.

The forward unit's sign-off
---------------------------

::

  PASS  slack        36 of 36 items passed
  PASS  lvs          7 of 7 items passed
  PASS  frozen       6 of 6 items passed
  SIGNOFF PASS forward_unit-pixel_ready: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - R49
     - R52
   * - setup at SS
     - +0.5 ps
     - +2.1 ps
   * - hold at FF
     - +1.7 ps
     - +1.4 ps
   * - port registers from the mean clock arrival
     - 23.3 ps
     - 25.8 ps
   * - cells added, resized, moved (frozen check against the timing ECO)
     - 1, 0, 0
     - 9, 22, 0
   * - IR drop, the command's
     - 0.856%
     - 0.858%
   * - exact-current IR, VDD and VSS
     - 6.65 mV (1.06%), 6.34 mV (1.01%)
     - 6.67 mV (1.06%), 6.34 mV (1.01%)
   * - mutants caught, all and control
     - 97%, 80%
     - 97%, 80% (survivors 27, 90, 91, 105, 108)

Flat timing
-----------

::

  FAIL  spread ss: 43.6 ps (limit 30) over 100 station and 200 engine registers
  FAIL  insertion u_forward ss: 521.4 to 673.6 ps over 7253 registers, own 211.5 ps (limit 200)
  PASS  hold all ff func: worst +3.5 ps (u_controller/u_sequencer/first_issued$_SDFF_PP0_/QN -> u_controller/u_sequencer/read_issued$_SDFF_PP0_/SI), TNS 0.0 ps
  FAIL  flat timing: 8 of 89 items failed

.. list-table::
   :header-rows: 1

   * - item
     - R47
     - R51
     - R52
   * - spread at SS, TT, FF
     - 53.9, 52.7, 47.5 ps
     - 67.1, 60.6, 52.7 ps
     - 43.6, 40.0, 39.7 ps
   * - forward unit's own insertion at SS
     - 212.0 ps
     - 210.7 ps
     - 211.5 ps
   * - setup at SS, hold at FF (func)
     - +6.4, +5.9 ps
     - +4.7, +5.9 ps
     - +4.5, +3.5 ps
   * - capture-cycle hold at FF
     - -4.5 ps
     - +2.2 ps
     - +2.2 ps

At SS the spread is now set by ``u_plane1``'s registers (554.7 ps), whose
branch of the engines' tree is the shortest, against the west station's data
registers (598.3 ps) and ``u_plane2`` and ``u_plane3`` (596.7 ps). At FF and
TT the east station's control registers are still the latest (380.3 ps
against 340.6 ps at FF).

The top's sign-off
------------------

The first run started while the forward unit's own run was still writing
its folder, and its levels check found no run of the forward unit's::

  FAIL  levels       1 of 2 items passed, 0 s
        fail forward_unit: no run of its own has judged this GDS; see 'signoff help levels'

The forward unit's run had passed by then, and a second whole run of the
top, with nothing changed, passes::

  PASS  slack        36 of 36 items passed
  PASS  clocks       13 of 13 items passed
  PASS  drc          3 of 3 items passed, 2885 s
  PASS  levels       2 of 2 items passed, 0 s
  SIGNOFF PASS placer_dhr-pixel_ready: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - R51
     - R52
   * - setup at SS
     - +4.7 ps
     - +4.5 ps, ``divide_engine[0]`` into ``u_ranking/focus_nv[21]``
   * - hold at FF
     - +9.7 ps
     - +3.5 ps, ``u_sequencer/first_issued`` into ``u_sequencer/read_issued/SI``, launched from a register on a swapped leaf
   * - port skew at SS
     - 46.3 ps
     - 46.4 ps (``u_result/result_data[13]``), none of 74 over 47.05 ps
   * - worst signal slew at SS
     - 284.2 ps
     - 284.2 ps
   * - IR drop, the command's
     - VDD 1.399%, VSS 1.541%, VDDA 0.254%
     - VDD 1.399%, VSS 1.542%, VDDA 0.254%
   * - exact-current IR, VDD and VSS, and their sums over the levels
     - 1.27%, 1.63%; 1.89%, 1.72%
     - 1.28%, 1.63%; 1.89%, 1.72%
   * - mutants caught, all and control; coverage, lines and branches
     - 100%, 90%; 98.3%, 96.0%
     - 100%, 90%; 98.3%, 96.0%

The DRC deck ran on 415 of the 2,072 windows, as in every run.

Misses
------

- The forward unit's exact-current IR stays at 1.06% on VDD (6.67 mV, R49
  6.65 mV; R45 1.05%), at ``delaybuf_2_core_clk`` on the east edge beside
  the clock pin. It did not come back to R45's figure.
- The forward unit's own insertion in flat timing went from 210.7 ps to
  211.5 ps with the new route of its clock nets. Both figures move with that
  route. The ECO routes the clock nets again although it changes none of them, and
  a route that keeps the timing ECO's clock wires was not tried.
- The spread (43.6 ps) is still over 30 ps.
- The top's hold at FF fell from +9.7 to +3.5 ps with the swapped leaves,
  and its port skew passes by 0.7 ps.
- A pixel transferred in the cycle that ends with the first edge at which
  ``core_rst_n`` is 0 is lost with the frame in flight, as the interface
  states; ``pixel_ready`` can't fall in that cycle without a path from
  ``core_rst_n`` to the port.

Not run
-------

R52 is no single ``make signoff``: the forward unit's ECO starts from R49's
timing-ECO layout, the top continues R51's routed database, and the engine's
database, sign-off and exact-current IR are R49's.

.. image:: images/r52_forward_unit_pixel_ready.png

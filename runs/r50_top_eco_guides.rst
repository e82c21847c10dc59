R50: the top's ECO routed whole on its kept guides
==================================================

R49's whole route of the top ECO's placement routed clean, but its fresh
global route took the pass-control net ``net8121`` (from ``place8122`` at
(302.94, 250.02) um to ``place8121`` at (303.97, 105.57) um and the pin
``u_plane2/config_shift[2]``) north to y = 302 um, east to x = 361 um and
south to y = 74 um, in 109 guides on M1 to M5. The base flow and the ECO's
incremental global route both give that net 15 guides, with one M7 guide of
145 um. The net's slew of 883 ps and the setup miss into ``u_plane3`` came
from that route.

The whole route now takes every signal wire off and routes again in detail
on the guides that the database keeps: the base flow's global routes, and
the ECO's own for the nets that it changed (commit 22149eb). A net to route
with no guides stops the route (FLW-1043). The ECO's repair is unchanged,
and the kept guides hold every net that it did not change to its base
route, whose extracted parasitics the repair timed.

The run started at 13:16 in R49's clone, brought forward to commit 22149eb,
from the database that R49's first ECO session had written after it
stopped on ``seed_sampled[10]/SE`` (``6_eco_unrouted.odb``). That session's
script and inputs are unchanged, so ``make eco-placer_dhr`` writes the same
database. The partitions are R49's. The steps after the route are those of
``make signoff`` at commit 22149eb, run by their own targets.

Steps
-----

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result (R49)
   * - top ECO, whole route on the kept guides
     - 13:16 to 15:04 (106 minutes in the router, peak 14.7 GB, 11 threads)
     - 31,137 nets routed again in 17 passes, 9,537 violations after the first, 0 after the last; 0 antenna nets, every net routed (R49: 67 minutes with its global route, 0 violations)
   * - final report, GDS merge, views, variant pixel_ready
     - 15:04 to 15:13
     - report setup +4.7 ps, hold +30.4 ps, no slew or capacitance violator (R49: setup -30.1 ps, 19 slew violators)
   * - top sign-off, ECO configuration
     - 15:17 to 16:16
     - SIGNOFF PASS, 29 passed (R49: SIGNOFF FAIL on slack, clocks and electrical)
   * - flat timing, scan flush, shift proof, final layout check
     - 15:18 to 15:25
     - flat timing fails 10 of 89 items (below); the other three pass
   * - exact-current IR of the top
     - 15:34 to 15:38
     - VDD 1.27%, VSS 1.63%, VDDA 0.25%; summed with the forward unit VDD 1.89%, VSS 1.72% (the partitions' runs are R49's)
   * - hand-off set and its negative case
     - 16:18
     - 42 files, none missing, empty or of the wrong format; the negative case fails on its two files as it must

The route
---------

The router's last passes took longest: from 21 violations after the eighth
pass to 0 after the seventeenth took 37 minutes, each pass on one thread
for most of its time::

  [INFO DRT-0195] Start 16th stubborn tiles iteration.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0267] cpu time = 10:21:55, elapsed time = 01:45:49, memory = 11061.48 (MB), peak = 14724.75 (MB)
  [INFO FLW-1032] ECO routing: 0 DRC violations, 0 antenna nets, every net routed.

``net8121`` keeps its 15 guides with the M7 guide of 145 um.

The top's sign-off
------------------

::

  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  clocks       13 of 13 items passed
  PASS  ir           3 of 3 items passed
  PASS  drc          3 of 3 items passed, 3024 s
  PASS  lvs          7 of 7 items passed
  SIGNOFF PASS placer_dhr-pixel_ready: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - R49, fresh global route
     - R50, kept guides
   * - setup at SS
     - -30.1 ps into ``u_plane3/config_shift[2]``, 10 endpoints
     - +4.7 ps, ``divide_engine[0]`` into ``u_ranking/focus_nv[21]``
   * - hold at FF
     - -4.3 ps into ``station_table_address[0]/SI``, 9 endpoints
     - +9.7 ps, ``u_parser/table_data[29]`` into ``u_wavenumber/write_data_held[48]/SI``
   * - worst signal slew at SS
     - 883.3 ps on 19 pins over 320 ps
     - 284.2 ps at ``u_spectrum/place7128/A``
   * - port skew at SS
     - 48.6 ps, 6 of 74 over 47.05 ps
     - 46.3 ps (``u_result/result_data[13]``), none over
   * - IR drop, the command's
     - VDD 1.399%, VSS 1.562%, VDDA 0.254%
     - VDD 1.399%, VSS 1.541%, VDDA 0.254%
   * - wire length
     - 455,191 um
     - 452,454 um

The DRC deck ran on 415 of the 2,072 windows, as in every run. The port
skew passes by 0.75 ps.

Flat timing
-----------

Setup and hold of every inter-level group pass at SS, TT and FF (setup
+4.7 ps at SS, hold +5.9 ps at FF in mission mode). Three kinds of item still
fail::

  FAIL  spread ss: 67.1 ps (limit 30) over 100 station and 200 engine registers
  FAIL  insertion u_forward ss: 521.2 to 672.8 ps over 7253 registers, own 210.7 ps (limit 200)
  FAIL  hold all ff capture: worst -1.7 ps (u_receive_fifo/read_gray[0]$_SDFFE_PP0P_/QN -> u_receive_fifo/u_read_pointer_sync/stage_first[0]$_SDFF_PP0_/D), TNS -1.8 ps
  FAIL  flat timing: 10 of 89 items failed

The station and engine spread grew from 54.0 ps (R49) to 67.1 ps at SS, and
from 45.1 to 52.7 ps at FF, with the new route of the clock nets. The ECO's first
session aligned the clock levels on the base route's extracted parasitics,
before the whole route. The partitions' own insertion (204.7 to 210.7 ps) is
theirs and did not change. These items stay in signoff/pending.

Not run
-------

R50 is no single ``make signoff``: it restarts from R49's first ECO session,
and the engine's and the forward unit's databases, sign-offs and
exact-current IR are R49's. The capture-cycle hold and the spread were not
repaired.

.. image:: images/r50_placer_dhr_eco.png

R41: the top's ECO routes again in a new session
=================================================

The top's ECO stage of commits 88d1b9d and 8e1ef92, run on R38's routed top
(the base variant built again from its tree build at commit 9bbfbf7, with
R38's partition views of commit aa7765a) at eleven threads, in a build folder
of its own. It is the first ECO variant of the top that routes clean, and
the command signed it off.

Cause
-----

R38's ECO repair changed 171 cells and left 350 nets to route. The first
detailed route stopped a third of the way through its first pass on a pin
that the repair had not touched::

   [ERROR DRT-1231] Pin u_receive_fifo/g_entry\[3\].entry_word\[19\]$_DFF_P_/SE does not have access point
   [WARNING FLW-1031] No access point at ...: net net8500 routed again.

The stage then removed that net's wires and called the router again in the
same session. The second call did not read the design again: it started
from the first call's partial routes, at 11.8 GB where the first had started
at 3.5 GB, with 366 violations after a tenth of its first pass against 92.
It ended at 267 violations, unchanged over its last 50 passes, all of them
shorts and spacing between nets of the receive FIFO, the spectrum writes and
the variance unit, many along one track for tens of microns.

The flop's neighbours had not moved (compared cell by cell with the routed
database), so the missing access point does not come from the repair's
placement.

Change
------

- The nets on every cell within 1 um across or one row above and below a
  changed cell lose their wires before the route (FLW-1035), so that the
  router reaches those pins afresh.
- The stage writes its database before the route. A route that stops on a
  pin removes the wires of every net on that pin's cell, writes the database
  again, leaves a retry mark and ends the session. The make target then runs
  the route alone (``flow/placer_dhr/eco_route.tcl``) in a new session, twice
  at most.

Commit 88d1b9d looked the failing cell up without its name's escapes, so the
first session ended on a Tcl error without the mark. Commit 8e1ef92 fixes
the lookup, and the two routes below were started by hand with the target's
commands.

Result
------

::

   [INFO FLW-1035] 2598 routed nets on cells beside the changed ones lose their wires.
   [INFO FLW-1030] 171 cells new or changed by the repair, 30781 kept in place; 2948 nets to route.
   (second session) [ERROR DRT-1231] Pin u_receive_fifo/g_entry\[3\].entry_word\[19\]$_DFF_P_/SE does not have access point
   (second session) [ERROR FLW-1034] The ECO's detailed routing stopped on a pin; it runs again in a new session.
   (third session) Number of violations = 5262, 572, 435, 95, 13, 4, 4, 0
   [INFO FLW-1032] ECO routing: 0 DRC violations, 0 antenna nets, every net routed.

The same pin stopped the route again in the second session, where only the
neighbours' nets had lost their wires. With the four nets of its own cell
removed as well, the third session routed clean in 42 minutes (eight passes,
peak 13.8 GB, beside two other runs on the machine). The repair is R38's,
with identical counts: 7 slew buffers, 2 cells moved to a faster threshold
voltage for the golden-section product, 31 hold buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - R38 base variant (before the ECO)
     - R41 ECO variant
   * - setup at SS, flow report
     - -12.5 ps
     - +5.3 ps
   * - hold at SS, flow report
     - +8.0 ps
     - +31.8 ps
   * - detailed-route violations
     - 0
     - 0
   * - flat timing, items failing
     - 16 of 89
     - 11 of 89
   * - flat timing, setup at SS
     - -12.5 ps
     - passes
   * - flat timing, hold at FF in func
     - -30.8 ps (scan_in[12])
     - -1.3 ps (result_ready into record_count[2])
   * - flat timing, hold at TT in func
     - -22.3 ps (result_ready)
     - passes
   * - scan flush of the 16 chains with the partitions
     - not run
     - passes, 25,391 flops

Flat timing of the ECO variant still fails on the station and engine spread
(97.1 ps at SS, 76.9 ps at TT, 62.1 ps at FF, against 30 ps), the
partitions' own insertion (204.7 to 211.9 ps against 200 ps), hold at FF
from ``result_ready`` (-1.3 ps) and the capture cycle's hold at FF into the
read pointer's synchronizer (-4.3 ps). The final layout checks, the shift
exception proof and the four-state reset simulation pass.

Sign-off of the ECO variant
---------------------------

The command's sign-off of variant eco (``-j 4``, 1 hour 38 minutes beside
two other runs) ends::

   SIGNOFF FAIL placer_dhr (not signed off): 23 passed; failed: drc; open: ir, slack, clocks, levels

- drc fails only on its stale pending row: the deck ran on 415 of the
  2,072 windows and found nothing beyond the stock rules. The row goes.
- slack: setup -9.9 ps at SS from ``result_ready`` into
  ``u_result/result_data[20]`` (7 endpoints, -51.7 ps in all); every hold
  check passes (+9.6 ps at FF). The path carries seven hold buffers, two of
  them the ECO's, after the input's 425 ps, and its capture register is
  clocked 81 ps ahead of the launch reference at SS by the derated,
  unshared branches.
- clocks: clock slew 87.0 ps at TT on the 37 pins of R38's base variant
  (R43 and R44 take this up); port skew passes.
- ir: VDD 2.105% and VSS 2.002%, at the same row end as R38's base.
- levels: the forward unit's report of R38 is OPEN.

The project's exact-current IR script, run on R38's partitions and this
top, gives the top VDD 2.40% and VSS 2.20% at ``port_leaf_repeater_1`` and
``sram_clock_buffer_10`` against 2%, VDDA 0.25% (0.087 ohm at 18 mA), the
sums over the levels VDD 1.89% and VSS 1.72% against 3%, and the forward
unit VDD 1.05% and VSS 1.01% against 1% (the engine 0.88% and 0.92%). Its
checks of M8 and M9 over the PHY's footprint and halo and of signal wires
over the PHY pass.

Not run on this variant: the top's own timing views.

.. image:: images/r41_placer_dhr_eco.png

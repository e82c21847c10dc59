R45: make signoff of commit 8b284e7
===================================

``make signoff`` started at 16:11 from a clean clone of commit e4190b9 beside
the locked limits, at the Makefile's thread counts (engine 4, forward unit 8,
top 11), with nothing else on the machine but the trials R46 and R47 at three
and four threads. The clone was brought forward four times while it ran,
each time between the stages that read the changed files:

- commit edae551 at 16:48 and fdd5bf9 at 17:40 (the top's repeater step and
  ECO setup margin, R46), in the forward unit's global and detailed routing;
- commit cdc66da at 18:29 (the top ECO's alignment of the levels, R47),
  during the forward unit's ECO, which reads no file that it changed;
- commit 8b284e7 at 19:17 (records and pending rows), in the top's detailed
  routing.

The top ran from synthesis on at commit cdc66da or later. The partitions'
stages that ran earlier read the same files as at commit 8b284e7, except
``flow/port_clock_eco.tcl``, whose changed lines only a level that sets
``PORT_CLOCK_LEAF_REPEATER`` (the top) reaches, and which the forward unit's
ECO read at commit fdd5bf9. The run is therefore the ``make signoff`` of
commit 8b284e7.

Steps
-----

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result (R38 or R42)
   * - engine synthesis to placement
     - 16:11 to 16:16
     - placed setup -12.8 ps (R38 the same)
   * - engine tree build, global routing
     - 16:16 to 16:24
     - global routing setup -1.2 ps, hold +29.5 ps (R38 the same)
   * - engine detailed routing, final report, views
     - 16:24 to 17:00
     - 0 violations; setup +15.6 ps, hold +22.5 ps (R38 the same)
   * - engine sign-off
     - 17:00 to 17:27
     - SIGNOFF PASS, 28 passed; setup +15.6 ps, hold +3.9 ps at FF, port skew 12.8 ps (R38 the same)
   * - forward unit synthesis to placement
     - 16:11 to 16:19
     - placed setup -36.1 ps (R38 the same)
   * - forward unit tree build
     - 16:19 to 16:36
     - setup -37.1 ps, hold +17.5 ps (R42 the same)
   * - forward unit global routing
     - 16:37 to 16:55
     - setup -32.1 ps, hold +31.4 ps, no overflow
   * - forward unit detailed routing, final report
     - 16:55 to 17:44 (44 minutes in the router, peak 22.7 GB)
     - 0 violations; setup -19.0 ps, hold +11.4 ps (R42 the same)
   * - forward unit ECO and views
     - 17:44 to 18:44
     - ECO routed clean; its report: setup +4.3 ps, hold +30.4 ps (R42 the same)
   * - forward unit sign-off
     - 18:44 to 19:07
     - SIGNOFF PASS, 28 passed; setup +4.3 ps, hold +2.8 ps at FF, port skew 26.2 ps, IR 0.85% (R42 the same)
   * - top synthesis to placement
     - 18:44 to 18:52
     - placed setup +19.8 ps, hold +6.2 ps (R38 the same)
   * - top tree build
     - 18:52 to 18:55
     - port registers -23.7 to +29.5 ps from the mean; the top's registers +9.4 ps from the partitions'; no two port-leaf repeaters of one tap on one rail (FLW-1039); stage report setup -67.3 ps, hold -49.1 ps (R46 the same)
   * - top global routing
     - 18:55 to 19:06
     - setup +0.2 ps, hold +15.9 ps, no overflow
   * - top detailed routing, final report
     - 19:06 to 20:04 (53 minutes in the router, peak 15.0 GB)
     - 0 violations
   * - top ECO
     - 20:04 to 20:10
     - the levels aligned: top's registers +50.5 ps from the partitions' at SS, two buffers of 20.6 ps, then +4.9 ps (FLW-1040, FLW-1041); repair to setup +5.9 ps and hold +12.0 ps on the estimates, 118 cells changed, 2,071 nets to route
   * - top ECO routing
     - 20:10 to 20:46, three sessions
     - each stopped on a scan pin without an access point (DRT-1231), in the first, third and first iteration of the router: ``u_controller/u_golden/seed_sampled[10]/SE``, ``u_receive_fifo/g_entry[2].entry_word[44]/SE``, ``u_parser/kz_data[52]/SI``
   * - make signoff ends
     - 20:59
     - exit 2: the ECO target failed after its two retries, so the top's views, sign-off and every script that reads the top's ECO variant failed on missing files

ECO routing
-----------

The ECO's routing stops when the router finds a pin without an access point.
The stage then takes the wires off every net of that cell, writes the
database and routes again in a new session, which the make target does
twice. In R45 each session found one more such pin, each a scan or data
pin of a flop::

  [ERROR DRT-1231] Pin u_controller/u_golden/seed_sampled\[10\]$_DFFE_PP_/SE does not have access point
  [ERROR DRT-1231] Pin u_receive_fifo/g_entry\[2\].entry_word\[44\]$_DFF_P_/SE does not have access point
  [ERROR DRT-1231] Pin u_parser/kz_data\[52\]$_DFFE_PP_/SI does not have access point
  [ERROR FLW-1034] The ECO's detailed routing stopped on a pin; it runs again in a new session.

R41 had routed in its third session and R44 and R47 in their first. A probe
of the ECO's database after the fourth session finds that two of the four
flops stand more than 3 um from every one of the 118 cells that the ECO
changed, so the pins are not blocked by new neighbours. The forward unit's
ECO runs ``pin_access`` ahead of its routing and the top's does not; whether
that is the cause has not been tried yet.

The stage then went on by hand, with the make target's own commands, in new
sessions from the database that each stopped route left: the fourth session
stopped on ``u_controller/u_spectrum/sample[16]/D`` at 21:26, and the fifth
was routing when this record was written.

Not run
-------

At the time of this record the top's sign-off, flat timing, the
exact-current IR, the scan flush of the top and the final layout checks of
the top had not run on R45, and the hand-off set had not been built. The
partitions' final layout checks ran and fail, as before, on the clock
insertion from ``core_clk`` to the registers at SS against 200 ps: 145.5 to
228.8 ps in the engine and 160.0 to 263.3 ps in the forward unit, with every
other item passing (39 of 40 and 46 of 47).

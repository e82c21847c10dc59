R53: straps at the forward unit's rail ends
===========================================

R52 left the forward unit's exact-current IR at 6.67 mV on VDD (1.06%)
against its 1%, past R45's 1.05%. The worst pins were clock cells at the
ends of rails: ``delaybuf_2_core_clk`` and the FFT stage-3 gate's driver at
the core's east edge (x 151.0 um), and ``sram_clock_buffer_1`` and ``_5``
beside bank 1's pins (x 27.7 um), 6.34 mV on VSS. The M5 straps stand
5.4 um apart from x 1.5 um, so the last strap pair sits at x 147.4 um and
the rails run on for 4.3 um to the east edge, fed from one end only. In the
channel between banks 0 and 1 the rows run from 19.3 to 28.3 um, and the
straps at 17.7 and 28.5 um lie over the halos, off the rails, so the only
stacks are at 23.1 um and the rail ends are 3.8 and 5.2 um from them. A
rail between two straps is never more than 2.7 um from a stack.

The ECO pixel_ready already routes the forward unit again from global
routing, so it can add power shapes first. A new section of its script
(commit 6769fc4) finds, for each supply, every rail end that lies more than
half a strap pitch past its last via stack, and puts a copy of that stack's
strap, with the same VIA23, VIA34, VIA45 and VIA56, half a pitch nearer,
over the rows that need it. Each copied rail via must land on a rail of its
net::

  [INFO FLW-1090] VDD strap at x 96.072 from y 82.890 to 257.850: 319 rail ends, 1008 vias, copied from the strap at x 98.772.
  [INFO FLW-1090] VDD strap at x 150.072 from y 1.350 to 257.850: 476 rail ends, 1476 vias, copied from the strap at x 147.372.
  [INFO FLW-1090] VDD strap at x 20.472 from y 82.890 to 257.850: 319 rail ends, 1008 vias, copied from the strap at x 23.172.
  [INFO FLW-1090] VDD strap at x 25.872 from y 82.890 to 257.850: 319 rail ends, 1008 vias, copied from the strap at x 23.172.

and the same four for VSS, 0.19 um west of each. The strap at x 96 um
serves the rows east of banks 3 and 7, whose straps at 93.1 and 93.3 um
also lie over the halo.

Before the run, the section ran on a copy of R52's routed database, and the
project's IR script read it with R52's instance powers: VDD 2.54 mV
(0.40%) and VSS 2.84 mV (0.45%), against 6.67 and 6.34 mV. A trial with the
east strap alone gave VDD 0.97% and VSS 1.01%, the worst pins then beside
bank 1.

The run started at 00:22 in the clone of R49 to R52, on R49's timing-ECO
layout of the forward unit, with ``make pixel-ready-forward_unit``, and went
on with the steps of ``make signoff`` that follow it. The engine is R49's and
the top's ECO layout R52's.

Steps
-----

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result (R52)
   * - forward unit ECO pixel_ready with the rail-end straps, whole route
     - 00:22 to 01:10 (30 minutes in the router, peak 25.0 GB, 8 threads; the route check 12 minutes)
     - 9 gates placed, 8 straps, 63,206 nets routed again, 15,738 violations after the first pass and 0 after the 22nd (R52: 15,420 and 24 passes); the route check's 600 markers found again in none of 149 windows; 0 antenna nets
   * - setup step by threshold flavor, final report, GDS merge, views
     - 01:10 to 01:15
     - setup -17.1 ps at SS before the step (R52: -8.5 ps); 32 cells one flavor faster (21 RVT to LVT, 11 LVT to SLVT), setup +0.7 ps, on ``u_fft.g_stage[0]`` ``twiddle_imag[4]`` into ``u_multiplier.low[1][23]``
   * - forward unit sign-off, ECO configuration
     - 01:15 to 01:48
     - SIGNOFF PASS, 29 passed
   * - exact-current IR, forward unit
     - 01:45 to 01:50
     - VDD 2.57 mV (0.41%), VSS 2.83 mV (0.45%)
   * - variant pixel_ready of the top, top sign-off
     - 01:48 to 02:33
     - SIGNOFF PASS, 29 passed
   * - exact-current IR, top
     - 02:11 to 02:20
     - VDD 1.28%, VSS 1.63%, VDDA 0.25%; sums over the levels VDD 1.82%, VSS 1.70% (R52: 1.89% and 1.72%)
   * - scan flush, flat timing, shift proof, final layout checks, four-state check, negative cases
     - 01:52 to 02:02
     - flat timing fails 8 of 89 items (R52: 8); the others pass but the partitions' insertion item of the final layout check, as in R52; every negative case fails as it must

The forward unit's sign-off
---------------------------

::

  PASS  grid         7 of 7 items passed, 50 s
  PASS  frozen       6 of 6 items passed, 98 s
  PASS  lvs          7 of 7 items passed, 168 s
  PASS  ir           2 of 2 items passed, 777 s
  PASS  drc          3 of 3 items passed, 1777 s
  SIGNOFF PASS forward_unit-pixel_ready: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - R52
     - R53
   * - setup at SS
     - +2.1 ps
     - +0.7 ps
   * - hold at FF
     - +1.4 ps
     - +1.3 ps
   * - port registers from the mean clock arrival
     - 25.8 ps
     - 26.6 ps
   * - cells added, resized, moved (frozen check against the timing ECO)
     - 9, 22, 0
     - 9, 32, 0
   * - IR drop, the command's
     - 0.858%
     - 0.367% (2.57 mV)
   * - exact-current IR, VDD and VSS
     - 6.67 mV (1.06%), 6.34 mV (1.01%)
     - 2.57 mV (0.41%), 2.83 mV (0.45%); worst pins ``delaybuf_2_core_clk`` and ``sram_clock_repeater_2_2``
   * - own insertion in flat timing at SS
     - 211.5 ps
     - 213.7 ps
   * - mutants caught, all and control
     - 97%, 80%
     - 97%, 80%

.. image:: images/r53_forward_unit_pixel_ready.png

The top's sign-off
------------------

::

  PASS  ir           3 of 3 items passed, 706 s
  PASS  lvs          7 of 7 items passed, 1010 s
  PASS  drc          3 of 3 items passed, 2525 s
  PASS  levels       2 of 2 items passed, 0 s
  SIGNOFF PASS placer_dhr-pixel_ready: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - R52
     - R53
   * - setup at SS
     - +4.5 ps into ``u_ranking/focus_nv[21]``
     - +2.7 ps, ``u_forward/pixel_ready`` into ``u_tracker/half_state[0][1]``
   * - hold at FF
     - +3.5 ps
     - +3.5 ps, the same path
   * - port registers from the mean clock arrival
     - 46.4 ps
     - 46.4 ps (limit 47.05 ps)
   * - IR drop, the command's, VDD, VSS, VDDA
     - 1.399%, 1.542%, 0.254%
     - 1.399%, 1.542%, 0.254%
   * - DRC windows, LVS
     - 415 of 2,072, pass
     - 415 of 2,072, pass

The top's worst setup is now the forward unit's ``pixel_ready`` into the
tracker. Flat timing reads the same path at +3.7 ps.

Clock insertion
---------------

The whole route moved the forward unit's own insertion from 211.5 to
213.7 ps, past R49 to R51's 210.7 ps. The latest registers are the FFT
stage-2 multiplier's on four leaves of ``clknet_2_1_0_datapath_clock_region1``
in both routes. Their branch runs from the region's clock gate at the east
edge over 130 um of ``datapath_clock_region1`` to ``clkbuf_0`` at
(109.6, 170.1) um, and over 124 um of ``clknet_2_1_0`` back to leaves at
(140 to 148, 114 to 128) um, with a 95 ps slew at the leaves' inputs. Those
nets have the same length as in R52 (129.9 and 123.5 um against 129.9 and
124.0 um), and the stage delays differ by 0.4 to 1.6 ps, from the signal
wires beside them.

Trials in timing sessions on the routed databases, with their parasitics
and 5% derates, found no change of cell that the ECO may make and that
helps:

- the last leaf one size up (BUFx16f, BUFx24) or down (BUFx10, BUFx8,
  BUFx6f) on R52's route: each made its registers later, by 3.0 to 13.2 ps,
  since the leaf's input slew sets its delay;
- the region's clock gate in LVT on R53's route: own insertion 7.5 ps less,
  but the FFT stage-3 multiplier's path, whose end register that gate
  clocks, then missed setup by 5.8 ps at SS (SLVT: 12.5 ps), and the setup
  step has no faster flavor left on it;
- a wider wire for ``clknet_2_1_0``, estimated by halving its resistance
  and raising its capacitance by a fifth in a copy of R53's SPEF: own
  insertion 7.5 ps less, setup unchanged, but the hold from that branch's
  360 registers into the scan input of ``u_fft.g_stage[3].u_stage.count[3]``
  falls from +7.8 to -0.1 ps at FF.

The clock tree is frozen by the ECO's configuration, so its branch cannot be
rebuilt there. A wider wire on that net would need hold repair on the scan
inputs that its registers feed, and a route of its own. The miss stands
with its figure.

Not run
-------

R53 is no single ``make signoff``: the forward unit's ECO started from R49's
timing-ECO layout, and the top from R52's. The engine's results, its
exact-current IR included, are R49's.

R44: the top from its tree build with leaf buffers at their registers
=====================================================================

The top from its tree build on R38's placement and partitions (commit
aa7765a), at eleven threads as make runs it, with commit 9534327's tree
steps (R43's leaf buffers at their registers, and the first clock repeaters
5 um along their way) and the ECO of R41 with result_ready's hold repaired
20 ps earlier (commit cda15e8), in a build folder of its own, started by
hand with the make targets' commands. Commit d8aede9 later rewrote the two
tree scans as one query of a tree net's loads; a probe of R38's tree builds
gives the same moves with both (one register in the forward unit, 34 buffers
at the top, none in the engine).

Spread repeaters
----------------

The command's worst VDD drop in R38's and R41's top, 14.7 mV (2.105%), sits
at one row end beside a spectrum SRAM (380.6, 206.0 um), where the tree
buffer ``clkbuf_2_3_1_core_clk_regs``, five of the result link's port-leaf
repeaters, an SRAM branch's repeater and its clock buffer stood within
2 um of each other. The port step put each repeater on its tap's location
and the SRAM step its first repeater the same way. Each first repeater now
stands 5 um along its way to its leaf or SRAM, at most half way
(``CLOCK_REPEATER_SPREAD``, top only).

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - R38's top from its tree build at commit 9bbfbf7
     - R44
   * - tree build: buffers moved to their registers
     - none
     - 34 (FLW-1037)
   * - tree build: port registers off the mean at SS
     - -27.9 to +29.7 ps
     - -23.7 to +29.1 ps
   * - tree build: setup / hold at SS, stage report
     - -58.3 / -40.8 ps
     - -65.9 / -49.1 ps
   * - global routing: setup / hold at SS, overflow
     - +0.6 / +13.3 ps, 0
     - +0.8 / +25.1 ps, 0
   * - detailed routing
     - 0 violations, 59 minutes
     - 0 violations, 70 minutes beside two other runs (9,395 after the first pass, 34 over three passes, then 3 and 0)
   * - final report: setup / hold at SS
     - -12.5 / +8.0 ps
     - +0.1 / -1.0 ps

ECO
---

The ECO of R41, with ``result_ready``'s minimum arrival 20 ps earlier for
its hold repair (R41's flat timing: -1.3 ps at FF from that input): 6 slew
buffers, 46 hold buffers, no setup change (the base variant met setup on
the extracted parasitics, +0.1 ps), 122 cells new or changed and 2,295
nets to route after 2,045 neighbours' nets lost their wires. The first
session routed it clean, without a stop on a pin, in 13 passes (5,491
violations after the first, 52 over four passes, then 7 and 0)::

   [INFO FLW-1032] ECO routing: 0 DRC violations, 0 antenna nets, every net routed.

Sign-off of the ECO variant
---------------------------

The command's sign-off of variant eco at ``-j 8``:

.. list-table::
   :header-rows: 1

   * - check
     - R41 (R38's tree)
     - R44
   * - setup at SS
     - -9.9 ps, result_ready into result_data[20], 7 endpoints
     - -0.19 ps, ``u_golden/bracket_width[11]`` into ``rho_low_product[23]``, 1 endpoint
   * - hold at FF / TT / SS
     - +9.6 ps at FF
     - +6.1 / +21.2 / +36.0 ps
   * - clock slew at TT
     - 87.0 ps, 37 of 3,658 pins over 60 ps
     - passes (every item of clocks)
   * - IR drop, VDD / VSS (command)
     - 2.105% / 2.002%
     - 1.871% / 2.152%, both at ``port_leaf_repeater_1`` (380.6, 205.7 um)
   * - LVS, routing, crossings, electrical, grid, macros
     - pass
     - pass
   * - DRC
     - passes on 415 windows
     - passes on 415 windows
   * - levels
     - open (R38's forward unit)
     - open (R38's forward unit)

VDD now passes, but VSS is worse, and ``port_leaf_repeater_1`` still
stands at x = 380.2 um, as do seven more of the ten port-leaf repeaters. Their tap,
``clkbuf_2_3_1_core_clk_regs``, stands at the west end of its rows, beside a
spectrum SRAM, and their leaves lie 7 to 40 um west and 125 to 135 um
north of it. The step goes across first, so 5 um along the way lies inside
the SRAM, and the legalizer put each repeater back at the row end (the
database after the tree build, read cell by cell). A spread that goes along
the rows' free direction, or a tap away from the row end, is still to be
tried.

Flat timing of the ECO variant fails 14 of 89 items (R41: 11): setup -0.2 ps
as above; hold from ``result_ready`` -16.4 ps at FF and -2.2 ps at TT (R41:
-1.3 ps at FF), though the ECO repaired that input 20 ps earlier; the
station and engine spread 121.3 ps at SS, 99.3 ps at TT and 81.9 ps at FF
(R41: 97.1, 76.9 and 62.1 ps); own insertion 204.7 to 212.0 ps; hold in the
capture cycle -5.0 ps at FF into the read pointer's synchronizer. A probe of
both tree builds (the flow's own mean-arrival procedure, placement
parasitics) puts the top's registers at 757.4 ps in R44 and 755.7 ps in
R38's, so the tree step did not move the top's mean; the larger spread is
not traced. The scan flush (25,391 flops, 16 chains), the shift exception
proof and the final layout checks pass. The project's exact-current IR
script gives the top VDD 2.10% and VSS 2.38% against 2% at the same
repeaters, VDDA 0.25%, and the sums over the levels VDD 1.89% and VSS 1.72%
against 3%; its checks over the PHY pass.

The sign-off took 54 minutes at ``-j 8`` beside R42's sign-off and ends::

   SIGNOFF OPEN placer_dhr (not signed off): 26 passed; open: ir, slack, levels; not applicable: frozen, antenna, rebuilt, faults, record

.. image:: images/r44_placer_dhr_eco.png

R42: the forward unit's register on a branch net
=================================================

The forward unit from its tree build on R38's placement (commit aa7765a), at
eight threads with commit 0aa6cef's tree step, through detailed routing, its
ECO, its views and the command's sign-off of variant eco, in a build folder
of its own, started by hand with the make targets' commands.

Cause
-----

R38's forward unit was SIGNOFF OPEN on one clock pin: 121.75 ps of slew at
TT against 60 ps at ``u_mixer.u_multiplier.high[2][15]``. The tree builder
had clustered the datapath gate's 1,141 registers into 39 groups and given
38 of them a leaf buffer. The 39th, this register alone at (26.3, 13.8) um,
hung straight on ``clknet_2_0_0_datapath_clock``, which drives ten leaf
buffers over about 50 by 40 um (``Path depth 2 - 3`` in the tree builder's
report). The register was there in the tree build's database already, and
no later step had moved it.

Change
------

After the tree build, a register on a net that a tree buffer drives and that
also drives tree buffers takes its clock from the nearest of those buffers
(FLW-1036), one buffer later, as its neighbours are clocked. The probe of
R38's tree builds finds this one register in the forward unit and none in
the engine or at the top::

   [INFO FLW-1036] 1 registers on tree branch nets moved to a leaf: u_mixer.u_multiplier.high\[2\]\[15\]$_DFF_P_ to clkbuf_leaf_37_datapath_clock.

Result
------

.. list-table::
   :header-rows: 1

   * - stage
     - R38 (commit aa7765a)
     - R42
   * - tree build: setup / hold at SS, stage report
     - -37.1 / +17.5 ps
     - -37.1 / +17.5 ps
   * - global routing: setup / hold at SS
     - -32.1 / +31.4 ps
     - -32.1 / +31.4 ps
   * - detailed routing
     - 0 violations, 33 minutes
     - 0 violations, 49 minutes beside two other runs (peak 22.9 GB)
   * - final report: setup / hold at SS
     - -18.1 / +10.8 ps
     - -19.0 / +11.4 ps
   * - ECO: routing check
     - 548 markers in 40 um windows, none found again
     - 529 markers, none found again in 135 windows
   * - ECO flow report: setup / hold at SS
     - +2.9 / +31.6 ps
     - +4.3 / +30.4 ps
   * - sign-off: setup at SS
     - +2.9 ps
     - +4.3 ps (FFT stage 2's twiddle into its multiplier)
   * - sign-off: hold at FF / TT / SS
     - +3.4 / +19.4 / +31.6 ps
     - +2.8 / +19.7 / +30.4 ps (FF: ``core_rst_n`` into the reset register)
   * - sign-off: clock slew at TT
     - 121.75 ps on one of 7,245 pins
     - passes
   * - sign-off: port skew
     - 25.0 ps
     - 26.2 ps
   * - verdict
     - SIGNOFF OPEN (clocks)
     - SIGNOFF PASS, 28 passed

The tree build, global routing and their stage figures are the same as
R38's to the 0.1 ps: the one register moves one leaf stage later and is not
on a worst path. The first detailed route was ended by the kernel at
18.6 GB when three runs shared the machine's 47 GB, and ran again once the
top's detailed routing had ended. The command's first sign-off of the ECO
variant (commit 0aa6cef) passed 27 groups and failed only on the pending
row ``forward_unit:clocks``, under which nothing failed any more. With the
row removed, the sign-off ran again on the same databases.

The second sign-off ends::

   SIGNOFF PASS forward_unit: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The scan flush passes on all four chains (3 x 1,811 and 1,812 flops). The
final layout checks fail on one item, as in R31::

   FAIL clock insertion: 160.0 to 263.3 ps from core_clk to the register clock pins at SS, limit 200 ps

The project's exact-current IR script gives VDD 1.05% and VSS 1.01% against
the partition's 1% (worst pins ``delaybuf_2_core_clk`` and
``sram_clock_buffer_1``), as on R38's layout, where the command's drop
passes at 0.85%. No top has been built on this forward unit's views: R44
stands on R38's.

.. image:: images/r42_forward_unit_eco.png

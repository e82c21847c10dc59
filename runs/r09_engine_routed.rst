R09: engine routed on wrapped operators, and its first sign-off run
====================================================================

The engine was taken from placement through the clock tree, global and
detailed routing to GDS, with the synthesis of R05 (wrapped operators,
``SWAP_ARITH_OPERATORS`` with ``OPENROAD_HIERARCHICAL``). Two clock tree
attempts were made. In the first, every SRAM clock pin was hung on the nearest
leaf of the ungated register tree, one of which was 62 um away in the engine
and 202 um away in the forward unit, where it cost 6,460 hold buffers. In the
second, each SRAM gets a buffer of its own beside its clock pin, fed from the
ungated tree two levels above its leaves. The forward unit's run of this
attempt was stopped by the kernel's out-of-memory kill in detailed routing
(24 GB, beside the engine's 15 GB), so only the engine reached GDS.

The flow's own reports at SS, with extracted parasitics, showed the engine
met::

   wns max 0.0
   worst slack min 25.6
   mission wns max 33.7

The whole sign-off run disagreed::

   OPEN  slack   fail setup/func/SS: -0.19336 ns (at least 0),
         u_phasor.phasor_imag[7]$_DFF_P_/QN to u_phasor.u_multiplier.low[2][23]$_DFF_P_/D;
         402 of 7841 endpoints miss, by 31.31 ns in all

The flow's check of the same database gives the cause::

   Warning: There are 1380 unconstrained endpoints.
     u_accumulator.cross_product[0]$_DFF_P_/D
     ...

Every path through a wrapped operator module is untimed in the flow's
hierarchical database, from synthesis on, so placement, the clock tree and
the repair steps never saw them. Sign-off reads the layout flat and times
them. The earlier placed figures of R04 and R05 (-12.5 and 0.0 ps) are
therefore not a measure of those paths. The fix that followed is flat
synthesis with Booth multipliers and Kogge-Stone carry chains
(``SYNTH_OPERATIONS_ARGS = -booth -extra-map lcu_kogge_stone.v``), with the
flow's database flat (R10).

The same run also found ``scan_out[1]`` driven by its flop with no port
buffer (the stitch now inserts one where the port has none), ``test_mode``
unread in the engine (now listed under ``[[allow]]`` with its reason), and 24
undriven pins inside operator modules. Every other check passed, among them
gatesim, equivalence, RTL against netlist, crossings, clocks, routing,
antenna, power, IR (VDD and VSS within 1%), DRC and LVS as far as the kit
allows, and mutants and coverage.

.. list-table::
   :header-rows: 1

   * - figure
     - flow report
     - sign-off
   * - setup slack at SS (ps)
     - +33.7 (scan_en at 0)
     - -193.4
   * - hold slack (ps)
     - +25.6 at SS
     - +4.1
   * - endpoints
     - 1,380 unconstrained
     - 19,483 timed
   * - clock latency at SS (ps)
     - 304 to 438
     - not reported
   * - power (mW)
     - not reported
     - 36.3

The clock latency at register pins was 304 to 438 ps against the planned
200 ps: the tree builder adds four delay buffers at the root to balance the
ungated register tree against the gated FFT and datapath trees.

.. image:: images/r09_plane_engine_final.png

Placer-DHR integration notes
============================

Placer-DHR is handed to chip integration as one hardened block, ``placer_dhr``,
built from two hardened partitions (``forward_unit`` once, ``plane_engine``
four times) and the receive PHY black box ``rx_phy``. These notes give what is
handed over, the budgets that each partition was built to, and how the views
were written. Ports and behaviour are in the interface document, sizes and
margins in the specification.

Hand-off set
------------

``make handoff-LEVEL`` collects each level's set into ``build/handoff/LEVEL``
from a finished run.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``6_final.gds``
     - layout; the top's GDS holds the partitions' layouts, while the SRAMs and
       the PHY keep their LEF outlines and pins, since the kit and the PHY
       supplier give no layout for them
   * - ``LEVEL.lef``
     - abstract with pins and obstructions on M1 to M6 (partitions) or M1 to
       M9 (top)
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - timing views at SS, TT and FF
   * - ``6_final.v``
     - netlist with scan flops and the clock tree
   * - ``6_final.spef``
     - extracted parasitics
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of both modes
   * - ``rx_phy.lef``, ``rx_phy_{ss,tt,ff}.lib``, ``rx_phy.sv``
     - PHY views, top only

The PHY views are written by ``views/rx_phy_views.py`` from the PHY's figures
in the specification: a 55 x 40 um outline, lane and reference-clock pins on
the west edge, the core-side pins on the east edge on M4, VDD, VDDA and VSS on
M7, and outputs that change 0.3 to 1.6 ns after ``word_clk``. Every core-side
pin has a timing arc or a check in both modes.

Timing views
------------

Each partition's Liberty view is written from its final database and
extracted parasitics, one corner in each OpenROAD session. With several
corners loaded, the fast view takes the slow corner's clock-to-output and
hides hold misses at the top. The view is written from the mission
constraints less ``set_driving_cell``, which ``write_timing_model`` would
otherwise count into every input arc, the clock's included. Clocks are
propagated and the source latency is zero, so each view carries its own
insertion delay as the clock-tree path of ``core_clk``.

``scan_en`` is left free when the views are written, so the views keep the
scan arcs for ``shift``, where the levels' constraints hold it at 1. In ``func`` the top holds ``scan_en`` low and does not
time the paths into the partitions' ``scan_in`` pins, which reach only the SI
pins of scan flops.

The SRAM views of the kit are typical only. Their delays are derated by 10%
at every corner, and every figure that rests on them is an estimate.

Partition budgets
-----------------

Every partition port except the clock and scan is registered at the boundary
inside the partition. The budgets count from the mean clock arrival at the
partition's registers, which the top's tree must match at the partition's
clock pin.

.. list-table::
   :header-rows: 1

   * - mode
     - inputs arrive by
     - outputs leave by
     - drive and load
   * - ``func`` (941 ps)
     - 40% (376.4 ps)
     - 35% (329.4 ps)
     - BUFx4_ASAP7_75t_R, 10 fF
   * - ``shift`` (10 ns)
     - 30% (3 ns)
     - 30% (3 ns)
     - BUFx4_ASAP7_75t_R, 10 fF

The top's paths to the partitions are held to the same split, so a path from
a top register to a partition register has 60% of the period inside the top
and 40% inside the partition, less the skew between the two trees.

Clock and supply pins:

- ``core_clk`` enters each engine at the middle of its strip-facing edge on M4,
  and the forward unit on its east edge at the die's horizontal channel.
- Supply pins are the M6 straps (VDD, VSS) on a 5.4 um pitch. The top joins
  them from its M7 straps.
- The partitions route signals on M1 to M6 only.

Scan chains
-----------

.. list-table::
   :header-rows: 1

   * - scan ports
     - chains
   * - 0 to 7
     - two in each engine (``u_plane0`` takes 0 and 1, up to ``u_plane3`` with 6
       and 7)
   * - 8 to 11
     - four in the forward unit
   * - 12 to 15
     - four in the top

Chains are stitched by location, open at the flop nearest their scan input and
close at the flop nearest their scan output. SDFH flops have only QN, so a
chain of odd length inverts. ``make scan`` flushes every chain of each level's
final netlist, the top with its partitions linked in.

Measured figures
----------------

The README's table of targets holds the measured budgets, insertion delays,
IR drops and the run that gave each.

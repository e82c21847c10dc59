R12: top on the partitions' final views
=======================================

The top was synthesized with the register station of DR-17 and flat Booth and
Kogge-Stone arithmetic, floorplanned from the partitions' final abstracts
(R10), and carried through scan swap and stitch of its four chains, clock
tree and global routing at SS and FF, with each partition's view written at
that corner alone.

Three faults stopped the first attempts:

- The scan swap rebuilds every flop, which left the crossing exceptions that
  name registers empty in the written SDC (``STA-0562`` at macro placement).
  The flow now takes the two clocks as asynchronous, and sign-off applies the
  bounded crossings.
- ``read_sdc`` refuses a ``return`` outside a procedure, so the two sets of
  crossing constraints are two branches.
- Global routing stopped in pin access::

     [ERROR DRT-0073] No access point for u_plane0/bcast_first (plane_engine).
     [ERROR DRT-0073] No access point for u_forward/config_column_offset[0] (forward_unit).
     [ERROR DRT-0073] No access point for u_phy/refclk_p (rx_phy).

  The engines stood at y = 190.62 um, 0.012 um off the top's M4 tracks, and a
  VSS M7 strap lay over their east edge. The floorplan generator now puts each
  partition and the PHY where their pins fall on the top's tracks in every
  orientation (2.16 um steps upward, 0.432 um across).

With those fixed the floorplan check passes every item: outline 554.04 x
369.36 um (1.500), channels 11.88 and 11.99 um, broadcast pins at most 27.9 um
from the centre line, the forward unit's 141 spectrum pins at the channel,
VDDA joined to nothing but the PHY.

Timing at SS from the stage reports::

   place  mission wns max -326.6   (partition scan outputs to the top's scan_out ports)
   cts    mission wns max -248.8   worst hold -21.4
   grt    mission wns max -318.0   worst hold -86.4   overflow 0

   Startpoint: result_ready (input port clocked by core_clk)
   Endpoint: u_result/result_data[34]$_DFFE_PP_
      ... six hold buffers on the input ...
                            -318.0   slack (VIOLATED)

The clock tree is the cause of most of it. The tree builder balances the
top's registers against the partitions' clock pins plus their own insertion
(388 ps in the engine's slow view), so twelve delay buffers stand at the root
of the register tree and the top's registers see 1,100 to 1,250 ps of
latency, against 436 ps at the forward unit's clock pin. Port budgets count
from the mean arrival, and the hold repair then loads the result link's input
with delay cells that break its setup. Besides, the receive FIFO's take loop
runs through the parser, which the placer puts in the strip: -82 ps at
placement, before the tree.

The first detailed routing was killed by the kernel at 24 GB, beside the
forward unit's ECO. The second stopped in its first pass::

   [ERROR DRT-0255] Maze Route cannot find path of net u_controller/u_spectrum/read_data\[518\]
                    in worker of routeBox ( 375060 79800 ) ( 379050 83790 ).
   [ERROR DRT-0255] Maze Route cannot find path of net sram_clock_4 ...

All 54 failures lie in two columns of route boxes, at x = 375 and 391 um:
the east pin edge of the second pair's MY column (x = 378.03 um) and the pin
channel in front of it, on read-data nets and on the clock nets of the SRAM
clock buffers there. The first pair's channel, with the same 16 um width,
routes. The SRAMs stood on the row grid, 0.018 um off the M4 track grid on which
their pins lie, as the partitions had been.

With the strip SRAMs also put on the track grid (the stack's foot in 2.16 um
steps, the upper banks on the 0.048 um pitch), the top was run again from its
floorplan. Its first detailed-routing pass completed with no maze-route
failure::

   Completing 100% with 6407 violations.

The later passes were still running when this record was written, so the
final violation count, timing and GDS of that run are not recorded here.

Nothing after global routing has run at the top: no GDS, no whole sign-off
run, no flat timing, no exact-current IR at the top, no scan flush of the
top's chains.

.. image:: images/r12_placer_dhr_grt.png

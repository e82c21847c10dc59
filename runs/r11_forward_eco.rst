R11: timing ECO on the routed forward unit
==========================================

R10 left the forward unit 45 ps short at SS, 50.5 ps short at its output
ports, 9.5 ps short on hold at ``scan_in[0]``, and with 36 scan-enable pins
over the slew limit. These go to an ECO stage on the routed database
(``make eco-forward_unit``, ``flow/eco.tcl``), written as the flow variant
``eco`` whose ``6_1_fill.odb`` then takes the flow's own final report and GDS
merge.

Four attempts at the stage failed before one ran, each on a tool fault:

- with the extracted SPEF read and ``global_route -start_incremental``, the
  resizer stopped building a buffer tree from global routes that the routed
  database no longer has::

     [ERROR RSZ-0074] Failed to build tree from global routes for pin 'rebuffer17579/Y' ...: found route to 1 pins, expected 8

- with buffering skipped, the same error came on a sized cell's net;
- without the incremental router, the resizer crashed in
  ``grt::GlobalRouter::getPinGridPositions`` (from ``makeBufferedNetGroute``),
  and, with the router's settings read, in ``GlobalRouter::addDirtyNet`` on a
  threshold swap.

The stage that runs removes the fill, destroys every signal wire, routes
globally again, and then repairs as the flow does after global routing:
slew and capacitance, setup in mission mode (``scan_en`` at 0), hold with
``scan_en`` free, each followed by legalization and incremental global
routing, then detailed routing and fill.

First round, setup margin 10 ps::

   repair_timing: removed 21 buffers, resized 2,411, inserted 532 buffers, cloned 56, 574 pin swaps
   global-route estimate: -53.3 ps before, -12.3 ps after setup repair, -19.9 ps after legalization
   37 hold buffers
   final report at SS: mission wns max -29.5, worst hold slack -4.3

The global-route estimate read about 10 ps better than the extracted figure.
A second round with a setup margin of 30 ps was stopped in its setup repair
(global-route estimate -13.5 ps after 4,570 moves) to leave memory to the
top's detailed routing, whose first attempt the kernel had killed at 24 GB
beside it. The first round's database is the one that stands, and the stage
is committed with its 10 ps margin.

The whole sign-off run of the ECO variant (``signoff run
signoff/forward_unit.toml -D variant=eco``)::

   fail setup/func/SS: -0.029545 ns, u_fft.g_stage[3].u_stage.g_rotate.operand_real[12]$_DFF_P_/QN
        to u_fft.g_stage[3].u_stage.g_rotate.u_multiplier.low[0][23]$_DFF_P_/D; 25 of 15606 endpoints miss
   fail output_setup/func/SS: -0.029454 ns, g_slot[0].slot_data[0]$_DFF_P_/QN to spectrum_data[0]; 42 of 145 endpoints miss
   fail hold/func/SS: -0.00835 ns, scan_in[0] to u_fft.g_stage[0].u_stage.count[5]$_SDFFE_PP0P_/SI
   fail port_skew/func/SS/core_clk: 0.10993 ns (at most 0.04705), spectrum_write$_SDFF_PP0_/CLK at 0.52, mean 0.41
   fail slew/func/TT: 70.969 ps (at most 60), reset$_DFF_P_/CLK; 2 of 7245 pins over

Slew on the scan-enable pins is repaired and the electrical check passes.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - R10
     - R11
   * - setup at SS (ps), endpoints missing
     - -45.0, 149
     - -29.5, 25
   * - output ports at SS (ps), ports missing
     - -50.5, 46
     - -29.5, 42
   * - hold at SS / FF (ps)
     - -9.5 / -7.2
     - -8.4 / -6.3
   * - slew over the limit
     - 36 scan-enable pins
     - none
   * - port registers from the mean clock arrival at SS (ps)
     - 112
     - 110

.. image:: images/r11_forward_unit_eco.png

R19: hold branches in the forward unit's ECO, a clock tree of the partitions' own at the top
============================================================================================

Both partitions were rebuilt from a clean build folder at four threads each.
The plane engine ran at commit ca49960 and the forward unit's base flow at
the same inputs; the forward unit's ECO and sign-off ran at commit b965e85.
The top was run only as a trial, in a build folder of its own, on the
engine's final views and the forward unit's base views, through its tree
build.

Plane engine
------------

SIGNOFF PASS, with R10's and R18's figures::

   SIGNOFF PASS plane_engine: 27 passed
   setup_slack_ns=0.007812 cell_area_um2=4774.4 power_mw=35.798

Forward unit
------------

The base layout repeats R18 exactly (-45.0 ps setup, -4.1 ps hold at SS in
the flow's report). Its worst path at global routing ran from the stage 0
twiddle register through two hold buffers (79 ps) that stood on the
register's stem ahead of the multiplier, padding the SI pin of the next flop
on the chain. The ECO now takes the hold buffers off every register stem
that also leads to logic and hands the SRAM and SI loads of those stems, and
of every net on an output path, to a buffer of their own before its hold
repair, with a hold margin of 16 ps::

   FLW-0961 588 hold buffers taken off stems shared with logic, 322 registers, 449 stems split.
   FLW-0960 267 nets on output paths split from their macro and scan loads.
   repair: setup -12.8 ps at the end of the setup repair, 1,590 hold buffers
   after the hold repair: worst slack max -20.5, min 15.4 (global routing)

Sign-off of the ECO variant::

   SIGNOFF FAIL forward_unit: 25 passed; failed: rtl; open: slack
   fail setup/func/SS -14.4 ps, stage 3 operand_real[12] to its multiplier's high[2][21]; 16 of 1,560
   FAIL rtl 7 of 8 items passed: nothing fails under the pending row forward_unit:rtl
   setup_slack_ns=-0.014405 hold_slack_ns=0.003798 cell_area_um2=8653.6 power_mw=51.042

The register comparison passes for the first time on an ECO netlist since
R11; the only failing item is the pending row, which is now removed. The
failures of R14 to R18 therefore followed the hold buffers on shared stems;
which property of them left the delay-line registers unpaired was not
examined. The output misses are gone.

.. list-table::
   :header-rows: 1

   * - forward unit ECO, SS
     - R18
     - R19
   * - setup, outputs
     - -59.1 ps (44 endpoints)
     - met
   * - setup, inside
     - -20.2 ps (17)
     - -14.4 ps (16)
   * - hold at FF
     - -1.3 ps (3)
     - +3.8 ps
   * - register comparison
     - fail (459 registers)
     - pass
   * - standard-cell area
     - 8,553.1 um2
     - 8,653.6 um2
   * - workload power
     - 50.92 mW
     - 51.04 mW

.. image:: images/r19_forward_unit_eco.png

Top trial
---------

The partitions' clock pins now leave the tree build and get a tree of their
own (22 buffers), and a chain at the clock port brings the top's registers
to the partitions'. On the engine's final views and the forward unit's base
views::

   FLW-0977 Engines' branch lengthened by 3 buffers of 23.3 ps for 67.2 ps.
   FLW-0978 partition registers at 775.3 to 813.3 ps (u_forward 798.2 ps)
   FLW-0980 10 delay buffers between the clock port and the top's tree, 23.2 ps each.
   FLW-0981 The top's registers at -16.4 ps from the partitions' registers at SS.
   repair after the tree build: setup -12.5 ps (1 endpoint)

R18's tree build on the ECO views had ended at -128.4 ps. The hold repair,
however, ended at -101.6 ps at ``u_result/result_data[28]/SI``. The port
register step had clocked the result registers through a buffer 345 ps of
wire below a far branch point (1,203 ps against a mean of about 800 ps), so
the step is no longer run at the top. Without it the setup repair ends at
-6.4 ps and the hold repair still at -100.5 ps at the same pin, fed from
``scan_in[14]`` through hold buffers that the repair could not extend; its
cause (the result registers' own leaf or the input's reference register) was
not read before the session ended. The trial went no further than the tree
build, and no top run on the forward unit's ECO views was made in R19.

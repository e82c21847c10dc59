R46: the top's port-leaf repeaters on rails of their own
=========================================================

Trial tree builds and global routing of the top on R44's placement (commit
aa7765a, R38's partitions), at three threads, in a build folder of its own,
with the make targets' commands. It decided the repeater step of commits
edae551 and fdd5bf9 before ``make signoff`` (R45) reached the top.

Cause
-----

R44's worst VSS drop at sign-off, 15.06 mV (2.152%), sits at the west end of
the rows beside the wavenumber and spectrum SRAMs of the strip's east column
(380.6, 205.7 um). The tree buffer ``clkbuf_2_3_1_core_clk_regs`` (30 uW in
the command's power), eight port-leaf repeaters (19 to 24 uW each) and an SRAM
clock buffer (19 uW) stood within 2 um there, on three VSS rails. The drop
falls from 15.1 to 5.4 mV within 6 um east along the row, to the first
M2-to-M5 via, so nearly all of it is in the rails. R44's step put each
repeater 5 um along its way, across first: the leaves lie 125 to 135 um north
and 7 to 40 um west, so the step went west into the SRAM and the legalizer
put the repeater back at the row end.

Steps tried
-----------

.. list-table::
   :header-rows: 1

   * - step of the k-th repeater on one tap
     - tree build: port registers off the mean at SS
     - tree build: setup / hold, stage report
     - global routing: setup / hold, overflow
     - VSS drop, PDNSim probe of R44's layout
   * - R44: 5 um, along the rows first
     - -23.7 to +29.1 ps
     - -65.9 / -49.1 ps
     - +0.8 / +25.1 ps, 0
     - 15.06 mV, 2.152% (the command's sign-off)
   * - k x 5 um, across the rows first (commit edae551)
     - -30.8 to +33.4 ps
     - -72.9 / -50.8 ps
     - +1.1 / +20.8 ps, 0
     - 10.20 mV, 1.46%
   * - k x two rows, across the rows first (commit fdd5bf9)
     - -23.7 to +29.5 ps
     - -67.3 / -49.1 ps
     - +1.0 / +32.0 ps, 0
     - 10.64 mV, 1.52%

The probe ran PDNSim with the sign-off's own instance powers and bump sources
on R44's routed top, with the eight repeaters moved to the rows that each
step gives (18 rows or two rows apart, up the row end from 205.74 um). It is
not a sign-off figure: the cells that the repeaters overlap in the probe were
left in place, and the routing is R44's.

With k x 5 um the eight repeaters on the tap hang a trunk of 40 um on its
net. The tap's load went from 30.4 to 35.7 fF, and the tree buffer below it,
``clkbuf_3_7_0_core_clk_regs``, from 91.8 to 106.0 ps, which made the stage
report's worst path 7 ps worse (divide engine into the ranking unit). Two rows
a step leave every repeater on rails of its own within 4.3 um of the tap, and
the tree build then matches R44's within 1.4 ps on the stage report. The
tree step's new listing (FLW-1038) found six pairs of R44's repeaters on a
shared rail stretch and none in either trial::

  [WARNING FLW-1038] port_leaf_repeater_1 and port_leaf_repeater_2 on clknet_2_3_1_core_clk_regs share a rail stretch.
  [INFO FLW-1039] 2 taps of port-leaf repeaters, 6 pairs on a shared rail stretch.      (R44's tree build)
  [INFO FLW-1039] 2 taps of port-leaf repeaters, 0 pairs on a shared rail stretch.      (two rows)

A review of the changed section against the requirements found the 5 um
trunk (DR-37) and that the listing does not judge a strap column, a short
across-rows leg into a macro, or repeaters stacked at the half-way cap
(DR-38, open).

The top ECO's setup margin went from 0 to 5 ps in the same commit, since
R44's worst path read +0.1 ps before the ECO's routing and -0.19 ps after it.

Not run
-------

Neither trial was routed in detail or signed off. The sign-off's IR on the new
step comes from R45.

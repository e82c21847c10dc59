R47: the top's ECO with the levels aligned on the extracted parasitics
=======================================================================

The top's ECO of commit cdc66da on R44's routed base variant (R38's
partitions), at four threads, in a build folder of its own, by the make
target's commands, then flat timing and the command's timing groups. The ECO
session routed clean, and its script then stopped on a line read from a copy
of ``eco.tcl`` that was edited while the session ran (OpenROAD reads a
sourced file as it goes); the database was written before that, and the
report, GDS and views steps ran after it from that database.

Cause
-----

Flat timing of R44 put the top's registers about 60 ps after the partitions'
at every corner (mean 640.2 against 580.6 ps at SS, 412.3 against 355.4 ps at
FF), so the station and engine boundary registers spread 121.3 ps at SS, and
the result link's input, timed from the mean of all registers, missed hold
by 16.4 ps at FF. The tree build had left the top's registers 9.7 ps after
the partitions' (FLW-0981). Measured again with the tree build's own
procedures, the routed R44 gives::

  partition pins at SS         tree build   routed   global routing
  u_forward                    435.7        384.2    396.3
  u_plane0 .. u_plane3         403.8-441.5  340.2-367.4  357.6-393.0
  top registers, mean          604.1        594.3    667.0

The partitions' branch is long repeated wire on M5 to M7, which the
placement estimate (the platform's clock wire resistance) makes 51 to 76 ps
slower than it routes. Global routing's estimate is no better for the top's
own tree (667.0 against 594.3 ps), so the alignment is made on the extracted
parasitics, in the ECO.

Result
------

::

  [INFO FLW-1040] Routed, the top's registers at +64.8 ps from the partitions' registers at SS.
  [INFO FLW-1041] 3 delay buffers of 20.6 ps ahead of the partitions' branch; the top's registers now at -1.9 ps.

.. list-table::
   :header-rows: 1

   * - item
     - R44 (ECO without alignment)
     - R47
   * - ECO repair
     - 6 slew buffers, 46 hold buffers, 122 cells changed, 2,295 nets routed
     - 3 delay buffers, 6 slew buffers, 46 hold buffers, 1 setup resize, 127 cells changed, 2,348 nets routed
   * - ECO routing
     - 0 violations
     - 0 violations, 66 minutes at four threads
   * - ECO report at SS: setup / hold
     - -0.2 / +36.0 ps
     - +6.4 / +32.9 ps
   * - command's timing: setup at SS, hold at FF
     - -0.19 ps, +6.1 ps
     - +6.4 ps, +6.5 ps (36 of 37 items pass; the 37th is the stale pending row)
   * - command's port skew at SS
     - 44.6 ps
     - 44.8 ps (at most 47.05 ps)
   * - flat timing: items failed
     - 14 of 89
     - 10 of 89
   * - flat: setup at SS
     - -0.2 ps
     - +6.4 ps
   * - flat: hold at FF / TT, func
     - -16.4 / -2.2 ps (from result_ready)
     - +5.9 / +16.8 ps
   * - flat: station and engine spread at SS / TT / FF
     - 121.3 / 99.3 / 81.9 ps
     - 53.9 / 52.7 / 47.5 ps (limit 30)
   * - flat: sums setup at SS, controls hold at FF
     - +98.8 ps, +79.1 ps
     - +27.7 ps, +43.2 ps
   * - flat: capture-cycle hold at FF
     - -5.0 ps
     - -4.5 ps
   * - flat: partitions' own insertion at SS
     - 204.7 to 212.0 ps
     - 204.7 to 212.0 ps (limit 200)

The remainder at FF is as the review predicted (DR-35): the offset is wire
and the buffers' delay scales with the corner. The spread that remains, about
50 ps at each corner, is the spread inside the two groups, not between their
means.

Not run
-------

The command's other groups (IR, DRC, LVS and the rest) did not run on R47;
the ECO's three buffers stand beside the partitions' clock root, north of the
strip. R45 carries the change through a whole ``make signoff``.

.. image:: images/r47_placer_dhr_eco.png

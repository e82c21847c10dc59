R48: make signoff with the pixel fix in the forward unit's RTL
==============================================================

``make signoff`` started at 03:13 from a clean clone of commit c60faae, in
which ``rtl/forward_unit.sv`` registers ``pixel_valid`` with ``pixel_ready``,
and was brought forward to commit 9ef1958 (documents, the bench at the
forward unit's ports, pending rows and the top's ECO routing) before the top
began. The machine was shut down during the forward unit's timing ECO, so the
run has no forward-unit or top sign-off, and its databases and logs are gone.
The figures below were read from its stage reports and logs while it ran.

.. list-table::
   :header-rows: 1

   * - step
     - R48
     - R45 (frozen RTL)
   * - engine, whole sign-off
     - SIGNOFF PASS, 28 passed; setup +15.6 ps, hold +3.9 ps at FF, port skew 12.8 ps, IR 0.742%
     - the same stages and figures
   * - forward unit synthesis
     - 55,455 cells
     - 
   * - forward unit placement, tree build, global routing
     - setup -55.7, -64.1, -74.8 ps
     - -36.1, -37.1, -32.1 ps
   * - forward unit detailed routing
     - 0 violations in 47 minutes, peak 23.3 GB; setup -55.4 ps
     - 0 violations; setup -19.0 ps
   * - forward unit timing ECO
     - -56.1 ps after its first repairs; ``gate_clock_advance.tcl`` advanced stage 3's gate only (FLW-0990); cut off
     - +4.3 ps

The one-gate change gave the forward unit another placement and clock tree.
Its worst paths run from the twiddle registers of FFT stages 0 and 1 into
their multipliers' high products, launched on the stage gate's tree behind
two delay buffers (about 243 ps) and captured on the datapath gate's (about
187 ps), 57 ps of skew. R45 met setup with 4.3 ps to spare, so a new layout
of the forward unit can land either side of it.

Decision
--------

The fix is made as an ECO on the frozen layout instead (ECO pixel_ready, R49):
``rtl/`` keeps the frozen RTL, from which ``make signoff`` rebuilds R45's
forward unit exactly, the RTL change is a patch applied to a copy, and one
AND2 is added to the routed database.

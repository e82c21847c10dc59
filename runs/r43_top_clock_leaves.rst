R43: the top's last tree buffers at their registers
===================================================

A trial of commit 4663875's tree step on R38's top placement (commit
aa7765a), from the tree build through global routing at four threads, in a
build folder of its own with R38's partition views. It decided the change
that R44 was built with.

Cause
-----

The command's sign-off of R38's routed top finds 37 clock pins over 60 ps of
slew at TT, the worst 86.3 ps at ``u_controller/u_spectrum/write_half_held``.
They are the spectrum and wavenumber write registers and eight of the
word-clock capture registers (60.6 to 62.0 ps). The top fixes its tree
builder's first four levels (``-num_static_layers 4``), and the small gated
trees get no leaf buffers of their own, so their registers hang on the
fourth-level buffers, which stand on the H-tree's branch points along one
line at y = 187 um. In R38's routed top ``clkbuf_4_13_0`` of the spectrum's
write clock drives six loads from 50 um away, the farthest 105 um, and
``clkbuf_3_6_0`` of the wavenumber table's write clock drives eleven from
62 um away.

Change
------

After the tree build, a tree buffer that drives registers only (and its
dummy loads) moves to the centroid of its registers when that lies more than
``CLOCK_LEAF_OFFSET`` um away, 20 um at the top. The buffer's single input
wire grows by as much as its output wire shrinks. The partitions do not set
it: the engine has no such buffer, and in the forward unit it would move
five of the ungated tree's buffers by 20 to 30 um where no pin is over.

::

   [INFO FLW-1037] 34 tree buffers moved to the registers that they drive: clkbuf_3_3_0_u_controller\/u_wavenumber\/write_clock 28.4 um, clkbuf_3_7_0_u_controller\/u_wavenumber\/write_clock 47.7 um, clkbuf_3_6_0_u_controller\/u_wavenumber\/write_clock 61.8 um, ... (the variance unit's capture trees, the spectrum's write tree, the word-clock tree)

Result
------

The clock slew at TT below is a probe of the tree build's database on
placement parasitics with the TT libraries (the worst register clock pin by
STA, not the command). On R38's own tree build it gives 85.3 ps where the
command gives 86.3 ps on the routed layout.

.. list-table::
   :header-rows: 1

   * - figure
     - R38's top from its tree build at commit 9bbfbf7 (R40)
     - R43
   * - worst register clock slew at TT, tree build, probe
     - 85.3 ps (``write_half_held``), 5 pins over 60 ps
     - 29.0 ps (``u_receive_fifo/head_data[38]``), none over
   * - setup / hold at SS, tree build
     - -58.3 / -40.8 ps
     - -55.3 / -49.1 ps
   * - port registers off the mean at SS, tree build
     - -27.9 to +29.7 ps
     - -23.5 to +29.5 ps
   * - setup / hold at SS, global routing
     - +0.6 / +13.3 ps
     - -2.9 / +22.7 ps

Global routing loses 3.5 ps of setup against R40. R44 routes the top with
this change and the spread repeaters of commit 9534327.

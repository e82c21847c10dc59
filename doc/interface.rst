Placer-DHR interface
====================

This document gives what is seen at the ports of Placer-DHR and of its
partitions: signals, link packets, registers and result records, and the
outcome wherever requests meet on one resource. Arithmetic, timing and the
floorplan are in the specification.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - description
   * - ``core_clk``
     - in
     - 1
     - 
     - core clock, 1.0625 GHz; 100 MHz in scan shift
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``link_rst_n``
     - in
     - 1
     - async
     - link reset, active low
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan test; word-clock flops then run on ``core_clk``
   * - ``scan_en``
     - in
     - 1
     - ``core_clk``
     - scan shift enable
   * - ``scan_in``
     - in
     - 16
     - ``core_clk``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``core_clk``
     - scan chain outputs; each follows the last flop of its chain, also outside scan, and is sampled only in shift
   * - ``result_data``
     - out
     - 64
     - ``core_clk``
     - result word
   * - ``result_valid``
     - out
     - 1
     - ``core_clk``
     - result word valid
   * - ``result_ready``
     - in
     - 1
     - ``core_clk``
     - fabric accepts the word
   * - ``lane_p``, ``lane_n``
     - in
     - 4 each
     - analog
     - sensor lanes, straight to ``u_phy``
   * - ``refclk_p``, ``refclk_n``
     - in
     - 1 each
     - analog
     - PHY reference clock, straight to ``u_phy``

A result word is transferred in every ``core_clk`` cycle in which
``result_valid`` and ``result_ready`` are both 1. ``result_valid`` never falls
and ``result_data`` never changes until the word is transferred, except by a
core reset. ``result_ready`` may change in any cycle.

Receive PHY (``rx_phy``)
------------------------

The PHY (``u_phy``) is a black box. Its core-side pins face the capture
registers and the receive FIFO beside it, and its analog pins go straight to
the top's west-edge ports. ``word_clk`` is created at its pin in both modes,
so the word outputs are timed from that pin.

.. list-table::
   :header-rows: 1
   :widths: 17 8 7 16 32 20

   * - pin
     - direction
     - width
     - clock
     - timing
     - checked in
   * - ``word_clk``
     - out
     - 1
     - source of ``word_clk``
     - 8 ns (125 MHz), asynchronous to ``core_clk``; 240 ps setup and 8 ps
       hold uncertainty
     - ``func``; blocked at the test clock mux in ``shift``
   * - ``rx_data``
     - out
     - 64
     - ``word_clk``, rising
     - changes 0.3 to 1.6 ns after ``word_clk``, captured on the next rising
       edge
     - ``func``, setup and hold; cut at the pin in ``shift``
   * - ``rx_valid``
     - out
     - 1
     - ``word_clk``, rising
     - as ``rx_data``; 1 when ``rx_data`` holds a word
     - ``func``, setup and hold; cut at the pin in ``shift``
   * - ``rx_control``
     - out
     - 1
     - ``word_clk``, rising
     - as ``rx_data``; 1 when the word is a control word (packet header)
     - ``func``, setup and hold; cut at the pin in ``shift``
   * - ``rx_locked``
     - out
     - 1
     - none, a level
     - lanes aligned; at most 941 ps to the first stage of its two-stage
       synchronizer, no hold check
     - ``func`` and ``shift``
   * - ``lane_enable``
     - in
     - 4
     - static
     - lane enables from the LANE register, synchronized inside the PHY; no
       timing arc or check
     - neither
   * - ``lane_invert``
     - in
     - 4
     - static
     - lane polarity from the LANE register, synchronized inside the PHY; no
       timing arc or check
     - neither
   * - ``lane_p``, ``lane_n``
     - in
     - 4 each
     - analog
     - sensor lanes from the west-edge ports
     - neither (analog)
   * - ``refclk_p``, ``refclk_n``
     - in
     - 1 each
     - analog
     - PHY reference clock from the west-edge ports
     - neither (analog)
   * - ``VDD``, ``VDDA``, ``VSS``
     - supply
     - 
     - 
     - core supply (M6 bars at the east edge, 5 mA), analog supply (M7
       straps under the VDDA mesh, 18 mA), ground (M7 straps)
     - 

The outputs change 0.3 to 1.6 ns after the rising edge of ``word_clk``, and are
captured on the next rising edge. The PHY's Liberty views give the word
outputs a clock-to-output of 1,560 ps plus 2.0 ps/fF at SS, 900 ps plus
1.2 ps/fF at TT and 290 ps plus 0.5 ps/fF at FF, for 1 to 80 fF. The capture
registers load each output with 1.05 to 1.85 fF (R23), so the views alone
give 1,562 to 1,564 ps at SS and about 291 ps at FF. With the 5% derates the
checks see 1,640 to 1,642 ps for setup and 276 ps for hold, both outside the
0.3 to 1.6 ns window. In
``shift`` the PHY is not under test and its lanes are idle, so its word
outputs are disabled where they leave it and launch nothing.

Worst slacks of the PHY's pins in R23 (the top's sign-off, ``func``; the
``rx_locked`` bound is the same in ``shift``):

.. list-table::
   :header-rows: 1

   * - corner
     - setup, word outputs
     - hold, word outputs
     - ``rx_locked`` bound
   * - SS
     - +6,198.7 ps (``rx_valid``)
     - +1,280.4 ps (``rx_data[5]``)
     - +552.4 ps
   * - TT
     - +6,878.4 ps (``rx_valid``)
     - +699.4 ps (``rx_data[5]``)
     - +647.1 ps
   * - FF
     - +7,505.6 ps (``rx_valid``)
     - +146.3 ps (``rx_data[5]``)
     - +694.8 ps

Link packets
------------

A packet starts with a control word (``rx_control`` = 1), its header, and
continues with data words (``rx_control`` = 0). Header fields:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:56
     - type: 0xA1 frame, 0xA2 register write, 0xA3 table write
   * - 55:48
     - register address (register write) or table number (table write); 0 otherwise
   * - 47:32
     - ignored
   * - 31:0
     - register data (register write); ignored otherwise

.. list-table::
   :header-rows: 1

   * - packet
     - data words
     - content
   * - frame
     - 3,072
     - 16,384 pixels in row-major order, 16 pixels in 3 words
   * - register write
     - 0
     - address and data in the header
   * - table write, table 0 (wavenumbers)
     - 1,024
     - word ``w`` is wavenumber-table word ``w``: codes ``4w`` to ``4w+3`` in bits 15:0 to 63:48
   * - table write, table 1 (phasors)
     - 128
     - word ``w`` holds phasor entries ``2w`` (bits 31:0) and ``2w+1`` (bits 63:32), each cosine in bits 15:0 and sine in bits 31:16

Pixels are packed little-endian: pixel ``i`` of a group of 16 occupies bits
``12i+11:12i`` of the 192-bit value formed by the group's three words, first
word least significant. A phasor entry is written into all four engines'
tables at once.

A packet ends after its last data word. It is cut short when a control word or
an overflow marker arrives before its last data word, or when a reset of
either domain is active. A data word outside a packet is a stray word. A header
with an unknown type, or a register write to an unused address, is malformed.
After a cut-short or malformed packet, data words are skipped, without
counting them, until the next header. A table write with a table number other
than 0 or 1 is malformed. After a reset the parser skips data words until the
next header without counting them. An overflow marker with no packet open ends
a run of stray words. A control word of type 0xEE is taken as an overflow
marker. A marker is no header: data words that were being skipped stay
skipped.

Registers
---------

Registers are written by register-write packets and have no read path. Their
values are reported in status records. All are cleared to their reset values
by a core reset, and none by a link reset.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - reset value
     - description
   * - 0x00
     - RUN
     - 0
     - 0
     - 1 accepts frames. Refused, and counted, while a table is invalid
   * - 0x01
     - RANGE
     - 15:0 low, 31:16 high
     - 0x0000, 0xFFFF
     - depth range; the smaller field is the lower end. A write reloads the seed
   * - 0x02
     - HALF_WIDTH
     - 15:0
     - 0x0400
     - half-width of the first pass's bracket
   * - 0x03
     - SEED
     - 15:0
     - 0x8000
     - search seed, used after reset, after a RANGE write and when RUN rises
   * - 0x04
     - SIDEBAND
     - 6:0 column offset, 14:8 row offset
     - 0, 0
     - carrier offsets of the forward unit
   * - 0x05
     - ENGINE_SHIFT
     - 3:0
     - 0
     - right shift of the engine input product
   * - 0x06
     - LANE
     - 3:0 enable, 7:4 invert
     - 0xF, 0x0
     - PHY lane controls, driven to the PHY
   * - 0x07
     - STATUS_REQUEST
     - none
     - 
     - a write queues a status record

Unused data bits are ignored. SIDEBAND is sampled at each frame's first pixel.
RANGE, HALF_WIDTH, ENGINE_SHIFT and the seed are sampled when a search starts.

Result records
--------------

Every record is two words, word 0 first.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - frame record (type 1)
     - status record (type 2)
   * - 0
     - 15:0
     - focus depth
     - 0
   * - 0
     - 43:16
     - focus NV
     - 0
   * - 0
     - 44
     - dark: all 24 planes had S1 = 0
     - 0
   * - 0
     - 47:45
     - type, 1
     - type, 2
   * - 0
     - 63:48
     - frame number
     - frames accepted so far, wrapping at 16 bits
   * - 1
     - 15:0
     - search cycles, saturating
     - 0
   * - 1
     - 31:16
     - frames dropped
     - frames dropped
   * - 1
     - 47:32
     - malformed packets
     - malformed packets
   * - 1
     - 55:48
     - refusals
     - refusals
   * - 1
     - 59:56
     - FIFO overflows
     - FIFO overflows
   * - 1
     - 60
     - wavenumber table valid
     - wavenumber table valid
   * - 1
     - 61
     - phasor table valid
     - phasor table valid
   * - 1
     - 62
     - RUN
     - RUN
   * - 1
     - 63
     - ``rx_locked``, synchronized
     - ``rx_locked``, synchronized

The frame number is given when a frame header is accepted, counting from 0
after a core reset and wrapping at 16 bits. An accepted frame that is later cut
short keeps its number, so frame records can skip numbers. Counters saturate and are cleared only by a core reset. Counter
fields in a record are taken when the record is queued.

The search cycles of a frame record count core cycles from the cycle in which
the controller takes the frame's full spectrum half to the cycle in which the
record is queued. A search takes exactly 51,034 cycles with ``SAMPLE_WIDTH``
at 10, so a record that finds room in the result FIFO at once reports 51,034.
A record that waits for room adds the wait, and the field saturates at
65,535. Status records carry 0 there.

.. list-table::
   :header-rows: 1

   * - counter
     - counts one for
   * - frames dropped
     - each frame header not accepted (RUN 0, forward unit busy, or no free spectrum half), and each accepted frame that is cut short
   * - malformed packets
     - each packet cut short by a control word or an overflow marker, each header of unknown type, each register write to an unused address, and each run of consecutive stray words
   * - refusals
     - each table packet refused, and each write of 1 to RUN refused
   * - FIFO overflows
     - each overflow marker

A packet cut short by a reset is not counted as malformed.

The result FIFO holds four records (eight words). A frame record waits at
the end of its search until two entries (words) are free, and the spectrum
half stays in use until then, so no record is ever lost. A status record also
waits for two free entries. Records leave in the order in which they were queued.

Partition ports
---------------

Every partition port except clock and scan is registered at the boundary
inside the partition. A partition leaves reset one cycle after ``core_rst_n``
rises and ignores every input in that cycle. ``core_rst_n`` stays low for at
least four core cycles.

Common ports:

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``core_clk``
     - in
     - core clock
   * - ``core_rst_n``
     - in
     - synchronized core reset, active low
   * - ``test_mode``, ``scan_en``
     - in
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - scan chains: 2 bits in the plane engine, 4 in the forward unit

Forward unit (``forward_unit``):

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - ``pixel_valid``
     - in
     - 1
     - pixel transfer, taken when ``pixel_ready`` is 1
   * - ``pixel_data``
     - in
     - 12
     - pixel value
   * - ``pixel_first``
     - in
     - 1
     - first pixel of a frame; samples the offsets
   * - ``pixel_ready``
     - out
     - 1
     - 0 from the cycle after the frame's 16,384th pixel until ``spectrum_done``, and from the cycle after the first ``core_clk`` edge at which ``core_rst_n`` is 0; 1 from the third cycle after ``core_rst_n`` rises (the cycle that ends with the third ``core_clk`` edge after the rise), through an abort and from the cycle of ``spectrum_done``
   * - ``frame_abort``
     - in
     - 1
     - one-cycle pulse: discard the frame in its row phase and return to idle
   * - ``config_column_offset``, ``config_row_offset``
     - in
     - 7 each
     - carrier offsets
   * - ``spectrum_write``
     - out
     - 1
     - spectrum word write
   * - ``spectrum_address``
     - out
     - 10
     - word address within the half
   * - ``spectrum_data``
     - out
     - 128
     - four samples
   * - ``spectrum_done``
     - out
     - 1
     - one-cycle pulse after the last spectrum write of a frame

A pixel is transferred in a cycle in which ``pixel_valid`` and ``pixel_ready``
are both 1. ``pixel_valid`` is asserted only for the pixels of an accepted
frame. The next frame's first pixel may be offered from the cycle after the
16,384th, and it is held until ``pixel_ready`` takes it, in the cycle of
``spectrum_done`` at the earliest. A pixel transferred in the cycle that ends with the first
edge at which ``core_rst_n`` is 0 is lost with the frame in flight.
``frame_abort`` is asserted only between a frame's first pixel and its last,
and the unit takes it in any busy state. The unit is
idle again two cycles after it, and ``pixel_first`` may come in the third.

Plane engine (``plane_engine``):

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - ``pass_start``
     - in
     - 1
     - one-cycle pulse: start a pass at ``pass_depth`` and clear the sums
   * - ``pass_depth``
     - in
     - 16
     - depth code of this engine's plane, sampled with ``pass_start``
   * - ``config_shift``
     - in
     - 4
     - engine input shift, sampled with ``pass_start``
   * - ``bcast_valid``
     - in
     - 1
     - broadcast sample valid
   * - ``bcast_first``
     - in
     - 1
     - first sample (``n`` = 0) of a pass
   * - ``bcast_sample``
     - in
     - 32
     - spectrum sample
   * - ``bcast_kz``
     - in
     - 16
     - wavenumber code of the same sample
   * - ``table_write``
     - in
     - 1
     - phasor table write
   * - ``table_address``
     - in
     - 8
     - phasor entry
   * - ``table_data``
     - in
     - 32
     - cosine in bits 15:0, sine in bits 31:16
   * - ``sum_valid``
     - out
     - 1
     - one-cycle pulse with the sums of the pass
   * - ``sum_intensity``
     - out
     - 2*SW + 12
     - ``S1``
   * - ``sum_square``
     - out
     - 4*SW + 11
     - ``S2``

``pass_start`` comes at least four cycles before the pass's first broadcast
sample. The 4,096 samples of a pass follow in order, one per cycle with
``bcast_valid``, the first with ``bcast_first``. The next ``pass_start`` comes
only after ``sum_valid``. Table writes come only from the cycle after a
``sum_valid`` to the cycle before the next ``pass_start``, or before the first.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - table packet while RUN is 1, or while a frame is transformed or searched
     - the packet is dropped whole and counted as a refusal; the table and its valid flag are unchanged
   * - write of 1 to RUN while a table is invalid
     - RUN stays 0 and the refusal is counted; the phasor table is valid once its last entry (255) is written, the wavenumber table once its last word is written
   * - write of 0 to RUN during a frame
     - frames already accepted are transformed, searched and reported; later frames are dropped
   * - frame header while the forward unit is busy, or with no free half
     - the frame is dropped whole and counted
   * - register write while a frame is transformed or searched
     - taken at once; SIDEBAND takes effect at the next frame's first pixel, RANGE, HALF_WIDTH, ENGINE_SHIFT and the seed at the next search; a RANGE write makes the next search use the SEED register
   * - two register writes to one address
     - the later one holds
   * - a packet that follows a register write at once
     - the packet sees the written value: after a write of 1 to RUN a frame header can be accepted and a table packet is refused, and a status record after a refused write counts the refusal
   * - ``result_ready`` held low
     - records stay in the result FIFO; with four records queued the next search waits at its end, and frames that then find no free half are dropped and counted
   * - status request while the result FIFO is full
     - the status record is queued when two entries are free; a frame record that waits at the same time is queued first; up to 15 status requests wait, and further ones merge with the last
   * - table packet while a spectrum half is not free, the forward unit is busy or a search is in progress
     - refused as while RUN is 1
   * - core reset during traffic
     - the core domain is cleared, ``result_valid`` is low from the third edge after ``core_rst_n`` falls, queued records and the frame in flight are lost, table contents remain and their valid flags are cleared
   * - link reset during a frame's pixels
     - the frame is aborted and counted as dropped; the search of an earlier frame goes on
   * - link reset during a table packet
     - the table is left invalid; RUN cannot be set until the table is rewritten whole
   * - link reset while no packet is open
     - no effect beyond the flushed FIFO
   * - both resets together
     - as a core reset
   * - a word in the first five ``word_clk`` cycles after a reset pin rises
     - discarded, and a word in the sixth may be; the parser waits for the next header
   * - receive FIFO full
     - words are dropped; the next word that enters is an overflow marker, which cuts any open packet short

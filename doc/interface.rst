Doppler estimator macro: interface
==================================

This note gives what is seen at the ports and registers of ``doppler``, in
enough detail to verify the macro from outside. The behaviour behind them is
in "Doppler estimator macro: specification". All times are in cycles of the
clock named.

Ports
-----

West and east pins are on M4, north and south pins on M5. The pin-order file
of the layout flow is the single source of pin order and offsets.

.. list-table::
   :header-rows: 1

   * - edge
     - port
     - dir
     - width
     - function
   * - west
     - ``clk``, ``rst_n``, ``pclk``, ``presetn``
     - in
     - 1 each
     - clocks and resets, pins near mid-height
   * - west
     - ``s_axis_tdata``
     - in
     - 64
     - two estimates per beat, estimate 2m in bits 31:0, estimate 2m+1 in bits 63:32, each {I[15:0], Q[15:0]}
   * - west
     - ``s_axis_tuser``
     - in
     - 8
     - antenna [1:0], reference-symbol number [7:2]
   * - west
     - ``s_axis_tlast``, ``s_axis_tvalid``
     - in
     - 1 each
     - tlast on beat 256 of a block
   * - west
     - ``s_axis_tready``
     - out
     - 1
     -
   * - west
     - ``apb_paddr``
     - in
     - 12
     - byte address, bits 1:0 ignored
   * - west
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB3
   * - west
     - ``apb_pwdata``
     - in
     - 32
     -
   * - west
     - ``apb_prdata``
     - out
     - 32
     -
   * - west
     - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     -
   * - west
     - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - scan shift enable, test mode
   * - west
     - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - chains 0 to 6 on ``clk``, chain 7 on ``pclk``
   * - east
     - ``m_axis_tdata``
     - out
     - 48
     - {Doppler[15:0], phasor Q[15:0], phasor I[15:0]}
   * - east
     - ``m_axis_tuser``
     - out
     - 8
     - OFDM symbol index [3:0], antenna [5:4], track [7:6]
   * - east
     - ``m_axis_tlast``, ``m_axis_tvalid``
     - out
     - 1 each
     - tlast on the last phasor of an OFDM symbol
   * - east
     - ``m_axis_tready``
     - in
     - 1
     -
   * - south
     - ``slot_in``
     - in
     - 24
     - slot-timing bus from the southern neighbour
   * - north
     - ``slot_out``
     - out
     - 24
     - the same bus one ``clk`` register later, at the x offsets of ``slot_in``

In the RTL ``scan_out`` is driven low. Scan chains are stitched in the layout.

Every output is driven from a flop, except ``scan_out`` in functional mode.

Estimate stream (west)
----------------------

The stream follows AXI4-Stream. A beat is accepted in a cycle in which
``s_axis_tvalid`` and ``s_axis_tready`` are both high. ``s_axis_tready`` is
registered and does not depend on ``s_axis_tvalid`` in the same cycle.

* A block is 256 beats of one antenna and one reference-symbol number, with
  ``s_axis_tlast`` on beat 256 only. Blocks of any antenna may follow each
  other in any order.
* With both buffers busy, ``s_axis_tready`` is low. It rises in the cycle after
  the transform releases a buffer, so a beat that arrives in the release cycle
  is accepted one cycle later.
* A malformed block is rejected as the specification's "Ingest" section
  states. Rejection never stalls the stream.
* From release 3.0, at most the beat at the first rising ``clk`` edge after
  ``rst_n`` falls is accepted: ``s_axis_tready`` is low from the second edge
  until at most 6 cycles after ``rst_n`` rises. A fall too close to an edge
  for the synchronizer's output to reach the ready flop counts from the next
  edge.

At full rate a block is accepted in 256 cycles, and the transform needs
512 ceil(64/L) cycles for it (5,632 at L = 6), so after the first two blocks
the stream is paced by the transform.

Phasor stream (east)
--------------------

The stream follows AXI4-Stream. ``m_axis_tvalid``, ``m_axis_tdata``,
``m_axis_tuser`` and ``m_axis_tlast`` come from the flops of a two-entry skid
buffer. Once ``m_axis_tvalid`` is high, it and the beat's contents stay until
the beat is accepted.

* Each symbol strobe starts a sweep with one beat per live track, in the order
  of the track index 4a + t, with ``m_axis_tlast`` on the last one.
* ``m_axis_tdata`` is {Doppler[15:0], Q[15:0], I[15:0]} and ``m_axis_tuser``
  is {track[1:0], antenna[1:0], OFDM symbol index[3:0]}.
* The first beat leaves within 24 cycles of the rising ``clk`` edge that
  captures the strobe from ``slot_in``, and each further beat within 24 cycles
  of the one before, while ``m_axis_tready`` is high.
* From the fifth rising ``clk`` edge after ``rst_n`` falls, ``m_axis_tvalid``
  is low, and beats waiting in the skid buffer are lost.

Slot-timing bus
---------------

``slot_out`` equals ``slot_in`` one ``clk`` cycle later in every bit, also
while ``rst_n`` is low. After ``rst_n`` rises, a strobe at the first three
rising ``clk`` edges is ignored, one at the fourth may be, and strobes from the
fifth act.

The bus carries the fields below. The macro reads only the strobes and the
symbol index, and the slot and frame numbers pass through unread, so they may
follow any sequence.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - use
   * - 0
     - symbol strobe
     - one-cycle pulse at the start of each OFDM symbol
   * - 1
     - slot strobe
     - one-cycle pulse at the start of a slot, together with the symbol strobe of its symbol 0
   * - 5:2
     - OFDM symbol index
     - 0 to 13, sampled with the symbol strobe, sent in ``m_axis_tuser[3:0]``
   * - 15:6
     - slot number
     - passed through only (from release 3.0)
   * - 23:16
     - frame number
     - passed through only

APB
---

The APB port is an APB3 slave on ``pclk``. Each access crosses to ``clk`` by
the handshake of the specification, so the access phase lasts several cycles
with ``apb_pready`` low. An access ends with ``apb_pready`` high for one
cycle, with ``apb_prdata`` valid in that cycle for a read. ``apb_pslverr``
is set for an unlisted address, for a write to a read-only register and
during either reset.

The error on a write to a read-only register holds from release 1.1, so that
a driver's write to the wrong register is reported. Release 1.0 completes
such a write without an error, and in both releases the write has no effect.

From release 2.1 a write that the register file refuses, to an unlisted
address or to a read-only register, also sets ``WRITE_REFUSED`` (``STATUS``
bit 5). The chip's system bus completes a posted write before the APB access
ends, so the error of a refused write never reaches the processor, and
software polls the flag instead. Releases 1.0 to 2.0 read bit 5 as 0.

.. list-table::
   :header-rows: 1

   * - condition
     - outcome
   * - no reset
     - the access completes once, with the register's effect
   * - unlisted address
     - ``apb_pslverr`` set, read data 0, no effect; a write sets ``WRITE_REFUSED`` (from release 2.1)
   * - write to a read-only register (``RO`` below)
     - ``apb_pslverr`` set, no effect (from release 1.1), sets ``WRITE_REFUSED`` (from release 2.1)
   * - ``rst_n`` or ``presetn`` asserted (their ``pclk`` copies)
     - ``apb_pready`` and ``apb_pslverr`` high in the first access cycle, read data 0, no request and no effect
   * - access in progress when ``rst_n`` asserts
     - ends with ``apb_pslverr`` in the first ``pclk`` cycle after the ``pclk`` copy asserts, unless it completed before; a completed write is undone by the reset
   * - access in progress when ``presetn`` asserts
     - the master is reset too; a write acts in the register file as stated below, and never twice
   * - first access after a reset ends
     - ends with ``apb_pslverr`` if its setup phase ends while the bridge's copy of the reset is still asserted (up to 3 ``pclk`` cycles after ``rst_n`` rises, 2 after ``presetn`` rises), and completes normally after that

Each reset must be held low for at least 8 ``pclk`` cycles (32 ns).

A write that the bridge refuses during a reset, or in the ``pclk`` cycles
after it given in the table, sends no request to the register file, so
``WRITE_REFUSED`` cannot record it. After either reset, software must
therefore read a listed register until a read ends without ``apb_pslverr``,
and only then post writes. A read is not posted, so its error reaches the
processor.

When ``presetn`` falls during a write, the write acts in the register file
only if its request reached it before the ``clk`` copy of ``presetn``
cleared the handshake. The bridge raises the request at the rising ``pclk``
edge that ends the setup phase, or one ``pclk`` cycle later when the access
begins in the cycle after the previous one ended, because it waits for the
previous acknowledge to fall. Then:

* ``presetn`` falling before the request rises leaves the write without
  effect;
* ``presetn`` falling more than 2 ``clk`` cycles after the request rose lets
  the write act although the access ends with ``apb_pslverr``: a listed write
  takes effect and a refused write sets ``WRITE_REFUSED``;
* in between, the write may act or not.

Registers
---------

Registers are 32 bits wide at word-aligned byte addresses. Bits not listed
read as 0 and ignore writes. An access to an unlisted address completes with
``apb_pslverr`` set and has no effect. Every register is reset by ``rst_n``
only.

================  =========================================================
Access            Write
================  =========================================================
RW                writes the listed bits, without an error
RW1C              clears each bit written with 1, without an error
RO, write clears  clears the register whatever the data, without an error
RO                no effect, ``apb_pslverr`` set from release 1.1
================  =========================================================

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - reset
     - function
   * - 0x000
     - ``ID``
     - RO
     - 31:0
     - 0x44504531
     - identifies the macro
   * - 0x004
     - ``TAP_SHIFT``
     - RW
     - 4:0
     - 20
     - right shift of the tap narrowing
   * - 0x008
     - ``THRESHOLD``
     - RW
     - 31:0
     - 0x00100000
     - least tap power of an active tap
   * - 0x00C
     - ``CLUSTER_CONFIG``
     - RW
     - 2:0 ``GAP``, 13:8 ``WINDOW``
     - 2, 3
     - largest gap inside a cluster, largest peak distance for association
   * - 0x010
     - ``SPACING``
     - RW
     - 3:0
     - 4
     - OFDM symbols per reference-symbol interval (0 acts as 1)
   * - 0x014
     - ``STATUS``
     - RW1C
     - 0 ``OVERRUN``, 1 ``INGEST_ERROR``, 2 ``TAP_SATURATED``, 3 ``CLUSTER_OVERFLOW``, 4 ``TRACK_OVERFLOW``, 5 ``WRITE_REFUSED`` (from release 2.1)
     - 0
     - sticky flags, cleared by writing 1; bit 5 is set by a write that the register file refuses (section "APB")
   * - 0x018
     - ``OVERRUN_COUNT``
     - RO, write clears
     - 15:0
     - 0
     - abandoned sweeps, saturating at 65535
   * - 0x01C
     - ``INGEST_ERRORS``
     - RO, write clears
     - 15:0
     - 0
     - rejected blocks, saturating at 65535
   * - 0x020
     - ``TRACK_LIVE``
     - RO
     - 15:0
     - 0
     - bit 4a+t: track t of antenna a is live
   * - 0x024
     - ``DOPPLER_VALID``
     - RO
     - 15:0
     - 0
     - bit 4a+t: the track's Doppler rests on at least one valid pair
   * - 0x028
     - ``POSITION_VALID``
     - RO
     - 31:0
     - 0
     - bit 8a+p: position p of bank a holds a complete profile
   * - 0x02C
     - ``PROFILE_COUNT``
     - RO
     - 15:0
     - 0
     - complete profiles since reset, wrapping; counts when the last word of a profile is written
   * - 0x040 + 4i
     - ``DOPPLER[i]``
     - RO
     - 15:0
     - 0
     - Doppler of track i = 4a+t (sign-extended to 32 bits)
   * - 0x080 + 4i
     - ``STEP[i]``
     - RO
     - 31:0
     - 0
     - phase step of track i


Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - bank write by the transform and bank read by post-processing
     - they never meet on one bank: a block of antenna a waits to start until post-processing of bank a has ended (up to 1,024 cycles when blocks of one antenna follow each other)
   * - buffer swap and an incoming beat
     - the beat waits with ``s_axis_tready`` low until the cycle after the release
   * - APB access and either reset
     - as in the table of section "APB"
   * - ``m_axis_tready`` low across a symbol strobe
     - beats in the skid buffer drain unchanged; if the previous sweep's last beat had not entered the buffer, the rest of that sweep is dropped without ``m_axis_tlast``, ``OVERRUN`` is set and ``OVERRUN_COUNT`` counts
   * - symbol strobe and a track update in the same cycle
     - the phase advances by the step held before the update, and a newly allocated track's phase is 0 after that cycle
   * - slot strobe and an association write to the same history position in the same cycle
     - the association's valid bit is set
   * - write to ``STATUS`` and an event that sets the same bit in the same cycle
     - the bit stays set
   * - write to a counter and an increment in the same cycle
     - the counter is 0
   * - configuration write and its sampling by a unit
     - the order is free: the value applies from the next sampling after the write completes

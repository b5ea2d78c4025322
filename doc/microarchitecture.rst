Doppler estimator: units and internal interfaces
=================================================

The RTL of ``doppler`` is split into the units below, one module per file in
``rtl/``. The top module ``doppler`` instantiates them, the seven SRAM
wrappers, the reset synchronizers and the clock gates, and holds the small
port multiplexers of the buffers and banks. This note fixes the signals
between the units, so that each can be written and tested alone. The
behaviour itself is defined in the specification.

Conventions
-----------

* Every unit runs on ``clk`` except ``apb_bridge`` (``pclk``). The lanes
  run on the gated ``lane_clk`` inside ``transform``, post-processing on its
  gated clock with the history valid bits on ``clk_free`` (the ungated
  clock, because slot strobes clear them at any time), and the rotator on its
  gated clock.
* Resets inside a domain are active high, synchronous and named ``rst``
  at the unit. The top feeds each unit from the registered fan-out of the
  synchronized reset. Data registers have no reset.
* ``ingest`` also takes the output of ``u_rst_sync`` and clears its
  ``s_axis_tready`` flop from it, so that the stream stops taking beats two
  edges before the registered reset reaches the unit. This flop is the one
  that samples the reset's asynchronous assertion without a second stage.
* A pulse is high for exactly one cycle. A request with ``*_valid`` is held
  until its ``*_ready`` or ``*_take`` is high in the same cycle.
* SRAM read data is valid in the cycle after the read, and the reading unit
  captures it in that cycle.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - instance
     - function
   * - ``ingest``
     - ``u_ingest``
     - west stream, block checks, buffer states, block hand-over
   * - ``transform``
     - ``u_transform``
     - buffer reads, sample broadcast, L ``twiddle`` and ``mac_lane``
   * - ``twiddle``
     - ``u_transform.g_lane[l].u_twiddle``
     - phase index and twiddle table of one lane
   * - ``mac_lane``
     - ``u_transform.g_lane[l].u_lane``
     - three-multiplier complex product and 40-bit accumulators
   * - ``tap_round``
     - ``u_tap_round``
     - narrowing, tap pairs, bank writes, position valid bits and numbers
   * - ``cluster``
     - ``u_cluster``
     - post-processing sequencer: clustering, association, history table
   * - ``correlator``
     - ``u_correlator``
     - lag-one sums, vectoring CORDIC, step division
   * - ``rotator``
     - ``u_rotator``
     - track state (phase, Doppler, step), sweeps, rotation CORDIC, overrun
   * - ``axis_out``
     - ``u_axis_out``
     - two-entry skid buffer at the east edge
   * - ``slot_timing``
     - ``u_slot_timing``
     - slot bus register, strobes, symbol index, history position
   * - ``apb_bridge``
     - ``u_apb_bridge``
     - APB3 slave on ``pclk``, request side of the handshake
   * - ``reg_file``
     - ``u_reg_file``
     - registers, status, counters, acknowledge side of the handshake
   * - ``reset_sync``
     - ``u_rst_sync``, ``u_preset_sync``
     - own-domain two-flop synchronizer with asynchronous assertion
   * - ``reset_cross``
     - ``u_rst_to_pclk``, ``u_preset_to_clk``
     - two plain flops carrying a synchronized reset into the other domain
   * - ``bit_sync``
     - in ``apb_bridge`` and ``reg_file``
     - two-flop synchronizer of one handshake signal
   * - ``clock_gate``
     - ``u_gate_lanes``, ``u_gate_post``, ``u_gate_rotator``
     - wrapper of the kit's ICG cell with test enable
   * - ``sram_256x64``
     - ``u_pingpong_0``, ``u_pingpong_1``, ``u_bank_0`` to ``u_bank_3``
     - wrapper of ``fakeram_256x64`` (instance ``u_sram`` inside)
   * - ``sram_64x28``
     - ``u_history``
     - wrapper of ``fakeram7_64x28`` (instance ``u_sram`` inside)

The wrappers' ports are ``clk``, ``enable``, ``write``, ``address``,
``write_data`` and ``read_data``. The project's own simulation models of both
macros (``tests/models/``) replace the kit's: a write replaces the word, read
data is valid in the cycle after a read and X otherwise.

Interfaces
----------

ingest to buffers and transform
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - dir at ingest
     - width
     - meaning
   * - ``buffer_write``
     - out
     - 2
     - write enable of buffer 0 or 1
   * - ``buffer_address``, ``buffer_data``
     - out
     - 8, 64
     - word m of the block, beat m
   * - ``block_valid``
     - out
     - 1
     - a full buffer waits for the transform
   * - ``block_buffer``, ``block_antenna``, ``block_symbol``
     - out
     - 1, 2, 6
     - which buffer, antenna and reference-symbol number
   * - ``block_take``
     - in
     - 1
     - the transform starts this block
   * - ``buffer_release``
     - in
     - 1
     - the transform has read the last word of the block it started
   * - ``ingest_error``
     - out
     - 1
     - pulse for each rejected block

transform to buffers, lanes and tap_round
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - dir at transform
     - width
     - meaning
   * - ``read_enable``, ``read_buffer``, ``read_address``
     - out
     - 1, 1, 8
     - buffer read
   * - ``read_data``
     - in
     - 64
     - the word read in the previous cycle (the top multiplexes the two buffers)
   * - ``hold_antenna``, ``hold``
     - in
     - 2, 1
     - post-processing of this antenna is running: a block of it must not start
   * - ``lanes_busy``
     - out
     - 1
     - enable of the lanes' clock gate
   * - ``group_valid``
     - out
     - 1
     - pulse: the accumulators of one group are ready
   * - ``group_index``
     - out
     - 5
     - g; lane l holds tap gL + l (22 groups at L = 3)
   * - ``group_re``, ``group_im``
     - out
     - L x 40 each
     - lane results, held until the next ``group_valid``
   * - ``profile_antenna``, ``profile_symbol``, ``profile_shift``
     - out
     - 2, 6, 5
     - block identity and ``TAP_SHIFT`` sampled at its start, held with the groups

tap_round to banks and post-processing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - dir at tap_round
     - width
     - meaning
   * - ``bank_write``
     - out
     - 4
     - write enable of bank a (one-hot)
   * - ``bank_address``, ``bank_data``
     - out
     - 8, 64
     - word {position, pair}
   * - ``position_valid``, ``position_number``
     - out
     - 32, 4 x 8 x 6
     - valid bit and number of each position of each bank
   * - ``profile_done``, ``done_antenna``, ``done_symbol``
     - out
     - 1, 2, 6
     - pulse after the last word of a profile is written
   * - ``tap_saturated``
     - out
     - 1
     - pulse for each saturated tap

The transform never writes a bank that post-processing reads (see the
specification), so the top drives each bank's port from ``tap_round`` when
``bank_write`` selects it and from post-processing otherwise.

cluster and correlator
~~~~~~~~~~~~~~~~~~~~~~

``cluster`` starts on ``profile_done`` and drives ``hold`` and
``hold_antenna`` until post-processing has ended. It owns the bank read port
during clustering and lends it to the correlator: ``post_read``,
``post_bank`` (2), ``post_address`` (8) and ``post_read_data`` (64, from the
top's multiplexer). It drives ``u_history`` directly. It keeps the history
valid bits and reports ``track_live`` (16). At the edge that ends a
``slot_strobe`` cycle it clears the valid bits at the new ``slot_position``
of every track, unless association sets one of them at the same edge. For
each matched or allocated track it starts the correlator with the track
index, the cluster's first and last tap, the antenna, and the position valid
bits and numbers; the correlator returns ``correlate_done`` with the Doppler,
its valid bit and the step.

correlator or cluster to rotator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``track_new``, ``track_new_index``
     - 1, 4
     - pulse: a track was allocated; its phase and Doppler become 0
   * - ``track_update``, ``track_index``
     - 1, 4
     - pulse: write the Doppler and step of this track
   * - ``track_doppler``, ``track_doppler_valid``, ``track_step``
     - 16, 1, 32
     - values written by ``track_update``
   * - ``track_live``
     - 16
     - live tracks, sampled by the rotator at each symbol strobe

slot_timing
~~~~~~~~~~~

Outputs ``slot_out`` (24, registered), ``symbol_strobe`` and ``slot_strobe``
(pulses from the registered copy), ``symbol_index`` (4) and, to ``cluster``,
``slot_position`` (2). The position counts slot strobes modulo 4. It is 0
after ``rst_n`` and steps at the edge that ends each ``slot_strobe`` cycle.

rotator to axis_out
~~~~~~~~~~~~~~~~~~~

``beat_valid``, ``beat_ready``, ``beat_data`` (48), ``beat_user`` (8) and
``beat_last``. A beat has entered the buffer in a cycle with both valid and
ready high. Unlike other requests, a waiting beat is withdrawn without a
handshake when its sweep is abandoned. The rotator reports ``overrun`` (pulse) and the Doppler, step and
Doppler-valid bits of all 16 tracks for the register file.

register file
~~~~~~~~~~~~~

``reg_file`` outputs ``tap_shift`` (5), ``threshold`` (32), ``gap`` (3),
``window`` (6) and ``spacing`` (4), and takes the status pulses
(``overrun``, ``ingest_error``, ``tap_saturated``, ``cluster_overflow``,
``track_overflow``) and the read-only values. The handshake with the bridge
uses ``request`` (``pclk`` to ``clk``), ``acknowledge`` (``clk`` to
``pclk``), and ``request_address`` (12), ``request_write``,
``request_write_data`` (32), ``response_read_data`` (32) and
``response_error``, which are held stable while the handshake signal that
qualifies them is high.

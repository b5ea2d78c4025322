Run 023: release 3.0, three repairs at the ports laid out anew
==============================================================

This run built release 3.0 in the development build folder and signed it off there: the copy
patched with ``ro_write_error``, ``write_refused_flag`` and ``port_defects``, laid out by the
partition's flow on release 1.0's outline and pins (``make release3``), its column (``make
column-release3``), both sign-off runs, the own checks and the hand-off. The layout and
benches are those of commit 241283f. It is not a release run: ``make signoff`` with release
3.0 in it has not yet run from a fresh clone.

The repairs
-----------

Each repair was first seen as a failing test on release 2.1's function, and each test passes
on the patched copy at LANES 6 and 3 (``make eco-bench-fails`` and ``make eco-bench-lanes``
with ``PATCH=port_defects``)::

    slot_history: track 0 has no beat in the sweep of the strobe of slot 12 5723 cycles after the block, and TRACK_LIVE reads 00000002 after it
    slot_aging: slots numbered 0 to 9, 0, 1, 2: TRACK_LIVE reads 00000001 after the strobe of slot 0, expected 00000000
    slot_latest: TRACK_LIVE reads 00000003 after a cluster at tap 18 in slot 0, expected 00000001: the latest entry of track 0 is the one of slot 9 at tap 14
    reset_stream: rst_n 0.094 ns after the edge that took beat 0 of a block at full rate: s_axis took 3 beats while rst_n was low, the last at rising clk edge 3 after the fall

* History entry at a strobe. The valid bits' clear came a cycle after the strobe and an entry's
  set was delayed with it, while the rotator took the live tracks in the strobe cycle, so an
  entry written in the cycle before the registered strobe fell between the two. The clear now
  acts at the edge that ends the strobe cycle and the set is not delayed.
* Ready at reset. Ingest's reset came through two fan-out registers behind the synchronizer,
  so ``s_axis_tready`` fell at the fourth edge. Its flop now also takes the synchronizer's
  output and is low from the second edge.
* Aging. The history position was the slot number modulo 4, so a ten-slot frame skipped
  positions across its wrap and kept tracks alive for six slots. The position now counts the
  strobes.

A first version cleared the ready flop asynchronously from the synchronizer's output, so that
the port would fall with ``rst_n``. The sign-off command's crossing check failed it (``stage 1
of 2 (u_ingest.s_axis_tready) must feed one flip-flop of its own clock``) as it fails the
synchronous version, and an asynchronous edge on a port that the source samples on ``clk`` is
worse for the source than a flop that has the rest of the cycle to resolve. The synchronous
clear stands, and ``signoff/doppler_release3.toml`` lists the ready flop as a crossing of
scheme ``other`` with that reason, which the command prints as not verified.

Stage
-----

Synthesis gives 48,822 cells and 10,806 um2, against release 1.0's 48,305 and 10,771. The
first routed block read 54.06% utilization in the own check, over the specification's 54%, so
the ECO stage now sources ``flow/release3_eco.tcl``::

    recovery before: area 11959.2 um2, utilization 54.064%, 36.3 um2 over the target
    recovery first round: 1958 candidates over 100 ps, 29.7 um2 freed so far
    recovery second round: 4527 candidates over 100 ps, 42.8 um2 freed so far
    recovery: 2231 cells one size down (127 taken back for setup, 0 for hold), 42.8 um2 freed
    recovery after: area 11916.4 um2, utilization 53.870%
    port buffer: input_rst_n on rst_n before 5 loads
    patch cells added 1 removed 0 resized 2231 moved 0 nets rerouted 4821
    patch router violations 0
    before func ss setup wns 30.3 tns 0.0 hold wns 13.3 tns 0.0
    before func ff setup wns 124.2 tns 0.0 hold wns 6.2 tns 0.0
    nothing to repair

A first round that took only the sizes the flow allows freed 29.7 um2 and fell short of the
53.9% target, so the second round adds the smallest drives, as release 2.0's recovery did.
The port buffer came from a failing sign-off item on the first layout (``port_buffers: 1
ports meet logic with no buffer or pad between: rst_n``): the tree stage's port buffering
leaves ``rst_n`` out, and synthesis had merged the synchronizer's test-mode select into the
ready flop's logic, so ``rst_n`` met two gates directly.

Sign-off
--------

``doppler_release3`` whole with eight cores and ``--record`` (15:16 to 15:39 UTC, nothing
else beside it but the column's own checks)::

    SIGNOFF PASS doppler_release3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen table (release 1.0's ports, pins, pin order and outline) passes its 4 items. Setup
at SS is +36.1 ps (``s_axis_tvalid`` to ``u_ingest.block_user[4]``), hold at FF +6.6 ps in both
modes. The bench passes 16 items, gate-level runs 24, coverage 99.71% of lines and 99.30% of
branches, mutants 30 of 30 and 19 of 20 (the survivor ``cluster.sv:104``, as in every release).
Power with the workload at TT is 53.00 mW, leakage 0.976 mW, drop 0.568%. ``--record`` wrote
the configuration's first rows into ``runs/signoff.csv``. With ``--release`` on the same build
(17:35 to 17:59 UTC, beside CI), its ``record`` check compared those rows and passed::

    SIGNOFF PASS doppler_release3: 30 passed; not applicable: antenna, rebuilt, levels, faults

Own checks
----------

All pass, and each bad input fails with its expected line:

* ``make release3-checks``: clock tree at SS, TT and FF in both modes (7,524 ``clk`` pins,
  insertion 235.3 ps and skew 23.3 ps at SS), SLVT 3.9% (2,044 of 52,865 cells), utilization
  53.9%, views within 0.6 ps of flat timing at SS, TT and FF (1,108 port checks each), scan
  shift through all eight chains (7,597 scan flops, chains of 1,073 and 1,074 and chain 7 of
  82), the reset X check of RTL and netlist.
* ``make release3-equivalence``: EQUIVALENT; against release 2.1's function the proof fails at
  ``s_axis_tready`` (``make release3-equivalence-fails``).
* ``make release3-bench-fails`` (six runs) and ``make release3-lanes`` (five runs at LANES 3):
  each passes on release 3.0's function and fails on release 2.1's with its line.
* ``make handoff`` (release 3.0): the abstract and pin order equal release 1.0's by checksum.

Column
------

``make column-release3`` built the column on release 3.0's views after the hand-off's checks.
Its hold session inserts 40 buffers (release 2.0's column: 472); the cause of the difference
was not traced. Flat timing (``make flat-timing-release3``) passes: setup at SS +39.4 ps
inside an instance, west stream +53.1 ps, east stream +51.8 ps; hold at FF +6.2 ps inside an
instance, streams +32.9 and +20.5 ps; its bad input is caught. Feed rows (``make
column-feed-rows-release3``): one row 2.79% (printed as a note, not judged), two rows 0.83% and
0.68%, three rows 0.57% and 0.29% (0.30% at the instances).

The column's first whole run with eight cores and ``--record`` (15:39 to 16:39 UTC, beside CI)
ended FAIL on ``sdc`` alone, because its ``tool:`` row was added to ``tb/pending`` after the
run had read the file. Run again whole with the row in place (16:39 to 17:28 UTC, nothing beside it)::

    SIGNOFF OPEN doppler_column_release3 (not signed off): 27 passed; open: sdc; not applicable: frozen, antenna, rebuilt, goals, faults, record

Port slack +53.2 ps (setup, SS) and +10.9 ps (hold, FF), power with the workload at TT
421.1 mW, drop 0.277% on VDD and 0.185% on VSS. The bench passes 13 items, gate-level runs
18, coverage 99.71% of lines and 99.30% of branches, mutants 27 of 30 and 15 of 20, leaving
release 2.0's survivors of the general draw (``mult_block_2x2.sv:11``, the set of the history
valid bits in ``cluster.sv``, now line 445, and ``lag_multiplier.sv:40``).

What was not run or not checked
-------------------------------

* No release run: ``make signoff`` with release 3.0 in it has not run from a fresh clone.
* The bench does not reach a profile that completes at the very edge of the strobe that
  expires a track's only entry, so dropping the snapshot's clear goes uncaught; and a lost
  reset of the history position shows only as X in the four-state runs, since aging is
  relative.

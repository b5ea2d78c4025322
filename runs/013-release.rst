013: release 1.0
================

Release 1.0 is commit 5c84976. It was cloned afresh into an empty folder, with an empty
build folder, and ``make signoff`` ran once on it, from 18:05 to 19:29 UTC (1 h 24 min, at
most 8.6 GB resident in one process). The target rebuilt both levels from the RTL:
synthesis, the partition's layout with the ECO stage, its GDS and views, and the column
from the partition's views to GDS. It then ran the project's own checks and
``make handoff`` beside the partition's sign-off run, and the column's sign-off run last.
The target ended with exit status 0, since an open verdict exits 0.

Verdicts
--------

::

    SIGNOFF PASS doppler: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN doppler_column (not signed off): 28 passed; open: sdc; not applicable: frozen, antenna, rebuilt, goals, faults

The partition's configuration was also run with ``--release`` on the same build
(19:48 to 20:06 UTC, its own output folder), which ends with::

    SIGNOFF PASS doppler: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The column stays open on one check, listed in ``signoff/pending`` with a reason that
starts with ``tool:``::

    OPEN  sdc          17 of 21 items passed, 170 s
          fail input_delay/func: ... s_axis_tdata[0] ... [0.1694, 0.6268] ns against the mean clock arrival at SS (min at most 0, max at least 0.423)
          fail output_delay/func: ... m_axis_tdata[0] ... [-0.2038, 0.4426] ns against the mean clock arrival at SS (min at most 0, max at least 0.612)

No check failed at either level.

The layout
----------

Synthesis gave 48,305 cells. The ECO stage found nothing to repair (func at SS: setup
+35.0 ps, hold +17.6 ps; at FF hold +6.1 ps on extracted wires) and passed the routed
database on unchanged. The router reported no violation at either level. The partition's
and the column's DEF equal, byte for byte, those built in the working tree on the same
day, from which runs 011 and 012 read the layout.

============================================  ==========================================
Own check                                     Result
============================================  ==========================================
Clock tree, func and shift, SS, TT and FF     PASS, clk insertion 249.9 ps and skew
                                              25.8 ps at SS, worst slew 78.7 ps
SLVT share, utilization                       PASS, 2.6%, 54.0%
Scan shift through every chain                PASS
Four-state reset, RTL and routed netlist      PASS
Flat timing of the column                     PASS, setup +21.6 ps (SS), hold +6.1 ps (FF)
Column spines, SS                             PASS, skew 2.6 ps (clk), 3.3 ps (pclk)
Column feed, flow's analysis, three rows      PASS, 0.64% and 0.30%
Hand-off views                                PASS, manifest 17 files, 0 faults
============================================  ==========================================

Hand-off
--------

``make handoff`` wrote ``build/doppler/handoff``. The manifest begins::

    "design": "doppler",
    "commit": "5c84976277524ff8cbdf48e380df76d3559afbcd",
    "modified_files": [],
    doppler.gds   84211968 bytes  sha256 16eb0079c7081369...
    doppler.lef   46523 bytes     sha256 50fe9290925cdb13...
    doppler.v     6775375 bytes   sha256 c29ca9567a374f64...

The Liberty views against flat timing of the routed block, 1,108 port checks at each
corner::

    PASS views SS: 1108 port checks, 0 over 10 ps, largest difference -0.6 ps (m_axis_tdata[43] hold_fall)
    PASS views TT: 1108 port checks, 0 over 10 ps, largest difference -0.5 ps (scan_out[2] setup_rise)
    PASS views FF: 1108 port checks, 0 over 10 ps, largest difference -0.5 ps (m_axis_tdata[32] hold_fall)

The reset inputs read 34 to 51 ps later in the views than flat, which is the clock latency
inside the block under the SDC's ``set_max_delay`` bound (NOTE lines). The resolved SDC of
each mode reads back with the same worst slacks as the source with SS, TT and FF loaded.
Read one corner alone, the functional SDC moves FF setup by +0.171 ps, since the resolved
file names another reference register. The three SPEF files are equal, since the kit has
one set of RC rules.

Column mutants
--------------

The column's bench now holds each new east beat 40 to 71 cycles in the workload run, so that
the output's skid entry fills, and plays the workload until antenna 3's first results have
left every copy (5 strobes) and the low-bit case until the second pair's Doppler
(3 strobes). The runs still choose no copy by the draw: the all-copy runs play every copy,
and the one-copy runs the copy that the seed gives. The column's mutants check::

    PASS  mutants      2 of 2 items passed, 2929 s
          90 % (at least 85), 27 of 30 caught
          75 % (at least 70), 15 of 20 caught (1 set aside)

The survivors are ``mult_block_2x2.sv:11``, ``cluster.sv:453`` and ``lag_multiplier.sv:40``,
and among the control mutants ``cluster.sv:345``, ``cluster.sv:164``, ``correlator.sv:42``,
``tap_round.sv:226`` and ``twiddle.sv:63``. Most sit in copies that only the all-copy runs
reach, and those are cut early to keep the run list under the command's 40 s.
``twiddle.sv:63`` is equivalent by reasoning (README). The one-copy ``backpressure`` and
``fullscale`` runs were tried and reached none of the survivors, so they were not added.

Other figures
-------------

The column's drop reads 0.32% (2.25 mV at a hold buffer in the east channel) and 0.20% in
the whole run, against 0.42% and 0.20% when the check ran alone in run 012 on the same
layout and bumps. The worst point is the same cell, so the channel cells' power differs
between the two runs; the cause was not traced. Port slack at the column is +31.6 ps
(setup, SS) and +15.7 ps (hold, FF), and the column draws 425 mW at the workload.

The longest item was the column's DRC deck (3,055 s), which ran on 399 of the die's 1,995
windows. Both levels were built to GDS by 18:08. The partition's run took 27 minutes, and
the own checks and the hand-off beside it 30, so the column's run started at 18:38 and took
51 minutes.


Run 016: release 1.2
====================

Commit 6c241ae was cloned afresh into an empty build folder, and ``make signoff
SIGNOFF_RECORD=--record`` ran from 04:54 to 06:50 UTC. It built release 1.0 from RTL to GDS,
the patch ``ro_write_error`` on its routed database (release 1.1), the 1.2 GHz grade on the
patch's routed database, and both columns, and ran every own check and the three partition
sign-off runs. ``--record`` wrote the grade's figures into the clone's ``runs/signoff.csv``,
which had no row for it yet.

The two columns' sign-off runs then started side by side, and a run of the grade with
``--release`` was started beside them by hand. Together they ran out of the machine's 47 GB:
the kernel stopped the ``--release`` run ten minutes in, a Verilator build of the grade
column's bench (its bench check then ERROR) and a process of release 1.1's column (its
mutants check ERROR). All three were stopped, and on the same build folder the grade
column's run (``--record``), the grade's ``--release`` run and release 1.1's column run were
made again one at a time, from 06:51 to 08:26 UTC (40, 15 and 40 min). ``make signoff`` now runs them one at a time
(commit 57a0792 and later).

Verdicts
--------

From ``make signoff``::

    SIGNOFF PASS doppler: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS doppler-eco-ro_write_error: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS doppler_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

From the runs made one at a time::

    SIGNOFF OPEN doppler_column_1200 (not signed off): 23 passed; open: bench, coverage, mutants, gatesim, sdc; not applicable: frozen, antenna, rebuilt, goals, faults, record
    SIGNOFF PASS doppler_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults   (with --release)
    SIGNOFF OPEN doppler_column (not signed off): 28 passed; open: sdc; not applicable: frozen, antenna, rebuilt, goals, faults

Release 1.0's final DEF is ``ed0959b318c0…`` again, the patch build's GDS ``1a6c5c31ecaa…``
and release 1.1's column DEF ``10082d9f3003…``, as in run 014. The grade's final DEF
(``0ae61c8779ff…``) equals that of the development build.

Own checks
----------

Every own check of ``make signoff`` passed: release 1.0's own checks, routed equivalence,
scan shift, reset X check and hand-off; the patch's own checks, scan shift, reset X check,
equivalence, failing equivalence against release 1.0 and failing bench runs; release 1.1's
hand-off; the grade's own checks, scan shift, reset X check and equivalence; release 1.2's
hand-off; both columns' flat timing and feed rows.

The grade (``grade-checks``, ``grade-equivalence``)::

    PASS func ss clk: 7525 clock pins, insertion 253.1 ps (limit 350), skew 29.1 ps, early 30.7 ps (limit 80)
    PASS func ff clk: 7525 clock pins, insertion 149.7 ps (limit 350), skew 24.3 ps, early 24.0 ps (limit 80)
    PASS SLVT share 6.0% (3151 of 52637 cells, limit 28%)
    PASS utilization 54.0% (11937.9 of 22120.5 um2, limit 54%)
    PASS 7598 scan flops on 8 chains
    scan shift: 8 passed, 0 failed
    reset X check: 16 passed, 0 failed (RTL and routed netlist)
    Verdict: EQUIVALENT (exit 0)

Flat timing of the grade's column (``flat-timing-1200``), worst slack in ps:

==============  ===============  ==============
Interface       SS setup/hold    FF setup/hold
==============  ===============  ==============
all             +0.4 / +17.6     +124.4 / +5.5
stream_in       +32.8 / +51.5    +205.6 / +14.7
stream_out      +13.8 / +43.7    +124.4 / +18.1
slot_ends       +262.6 / +48.8   +374.1 / +17.3
apb             +1324.6 / +61.5  +1610.2 / +22.7
==============  ===============  ==============

Every neighbour pair's slot bus passes, the worst at +53.9 ps of hold at FF
(``u_carrier_3``-``u_carrier_4``); the shift mode passes on all items. Release 1.1's column
reads +21.6 / +17.6 at SS and +147.6 / +6.1 at FF, as in run 014. The grade column's feed
rows: the required two rows 1.01% and 0.75%, the bump array 0.73% and 0.33%.

Hand-off of release 1.2
-----------------------

``make handoff`` wrote 17 files with a manifest that names release 1.2 and the grade::

    "design": "doppler",
    "release": "1.2",
    "commit": "6c241aeff82607cc18e55e203d60b71bf7ae447b",
    "modified_files": ["runs/signoff.csv"],
    "grade": {"name": "doppler_1200", "closed_from": "release-1.1"},
    "released": {"doppler.lef": {... "equal": true}, "doppler_pins.csv": {... "equal": true}}

The modified file is the record that ``--record`` had written just before. The abstract
(``50fe9290925c…``) and the pin order equal release 1.1's. The Liberty views against flat
timing (1,108 port checks at each corner)::

    PASS views SS: 1108 port checks, 0 over 10 ps, largest difference -0.6 ps (m_axis_tdata[43] hold_fall)
    PASS views TT: 1108 port checks, 0 over 10 ps, largest difference -0.5 ps (scan_out[2] setup_rise)
    PASS views FF: 1108 port checks, 0 over 10 ps, largest difference -0.5 ps (m_axis_tdata[32] hold_fall)

Grade figures
-------------

==================================  =========================  =========================
Figure                              release 1.1 (1.0625 GHz)   release 1.2 (1.2 GHz)
==================================  =========================  =========================
Setup at SS (sign-off)              +37.8 ps                   +6.0 ps
Hold at FF (sign-off)               +6.1 ps                    +5.4 ps
Cells: LVT, SLVT                    51,242, 1,391 (2.6%)       49,486, 3,151 (6.0%)
Utilization (sign-off)              53.962%                    53.968%
Power with the workload at TT       53.12 mW                   58.35 mW
Leakage at TT                       0.972 mW                   0.988 mW
Insertion, skew at SS (own check)   249.9 ps, 25.8 ps          253.1 ps, 29.1 ps
IR drop, partition (worst rail)     0.574%                     0.617%
IR drop, column (sign-off)          0.322%, 0.197%             0.343%, 0.227%
Column flat timing, SS setup        +21.6 ps                   +0.4 ps
Column flat timing, FF hold         +6.1 ps                    +5.5 ps
==================================  =========================  =========================

What failed or stayed open
--------------------------

- ``make signoff`` itself ended with exit 2, because the side-by-side column runs were
  stopped (above). No check of the three partition runs or of the own checks failed.
- ``doppler_column_1200`` is open on the sdc check (``tool:`` row; inputs' minimum 0.052 ns
  for APB and 0.169 ns for the streams and scan, outputs' maximum 0.373 of 0.542 ns on the
  east stream) and on the four function rows of its bench's ``registers`` run: bench (12 of
  13 runs), gatesim (16 of 18 items, the same run on the synthesized and final netlists),
  coverage and mutants, which the command does not measure while that run fails.
- ``doppler_column`` is open on its sdc ``tool:`` row, as in run 014.
- The grade column's port slack at sign-off is +20.9 ps of setup (``m_axis_tready[1]``) and
  +7.0 ps of hold; its ``min_period`` item passes with 1.7 ps on ``u_carrier_0/clk``.
- CI did not run on the release commit itself: it passed on clean clones of 807aa87 (16 of
  16 steps, 995 s), whose successors up to 6c241ae change only open-item rows, documents
  and the tools notes, and of 18517fe (16 of 16, 799 s), after the release run.

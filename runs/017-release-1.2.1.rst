Run 017: release 1.2.1
======================

Commit abffcb3 was cloned afresh into an empty build folder, and ``make signoff
SIGNOFF_RECORD=--record`` ran from 09:47 to 13:05 UTC (3 h 17 min), with no other run on the machine.
It built release 1.0 from RTL to GDS, the patch ``ro_write_error`` on its routed database
(release 1.1), the 1.2 GHz grade on the patch's routed database and both columns, ran every
own check, the three partition sign-off runs and then the two column sign-off runs one after
the other. ``make signoff`` ended with exit 0.

Release 1.2.1 changes no layout. The column bench's diff for the new write rule is part of
the patch (``eco/ro_write_error/column_bench.patch``, 54 lines), and both columns'
descriptions are the patched copy's, so their bench, gate-level runs, coverage and mutants
check release 1.1's function for the first time (design review, row RF-1). ``--record``
wrote the new function figures of both columns and the grade's into the clone's
``runs/signoff.csv``.

Verdicts
--------

::

    SIGNOFF PASS doppler: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS doppler-eco-ro_write_error: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS doppler_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN doppler_column (not signed off): 27 passed; open: sdc; not applicable: frozen, antenna, rebuilt, goals, faults, record
    SIGNOFF OPEN doppler_column_1200 (not signed off): 27 passed; open: sdc; not applicable: frozen, antenna, rebuilt, goals, faults, record

Each column is open on its sdc check alone, the ``tool:`` row of ``tb/pending``. The layouts
are those of run 016: release 1.0's final DEF is ``ed0959b318c0…``, the patch build's GDS
``1a6c5c31ecaa…``, the grade's final DEF ``0ae61c8779ff…``, release 1.1's column DEF
``10082d9f3003…`` and the grade column's ``df238b8dde26…``.

Own checks
----------

Every own check of ``make signoff`` passed: release 1.0's own checks, routed equivalence,
scan shift, reset X check and hand-off; the patch's own checks, scan shift, reset X check,
equivalence, failing equivalence against release 1.0, failing bench runs and, new in this
release, failing column bench runs; release 1.1's hand-off; the grade's own checks and
equivalence; release 1.2's hand-off; both columns' flat timing and feed rows.

The patched column bench on release 1.0's RTL (``patch-column-bench-fails``)::

    PASS column registers: caught, ERROR at 6561.337 ns, cycle 6920: u_carrier_0: APB write of 0x000 ended with pslverr 0, expected 1
    PASS column clusters: caught, ERROR at 5917.337 ns, cycle 6235: u_carrier_4: APB write of 0x02c ended with pslverr 0, expected 1
    PASS column resets: caught, ERROR at 14407.647 ns, cycle 15258: u_carrier_6: APB write of 0x02c ended with pslverr 0, expected 1

The grade's checks read as in run 016: insertion 253.1 ps and skew 29.1 ps at SS, SLVT 6.0%
(3,151 of 52,637 cells), 7,598 scan flops on 8 chains, reset X check 16 of 16, equivalence
EQUIVALENT, and release 1.2's 17 hand-off files with 0 faults and views within 0.6 ps of flat
timing at SS, TT and FF.

Flat timing, worst slack in ps:

==============================  ==================  ==================
Item                            release 1.1 column  grade column
==============================  ==================  ==================
All, setup at SS                +21.6               +0.4
All, hold at FF                 +6.1                +5.5
West stream, setup at SS        +35.3               +32.8
East stream, setup at SS        +21.6               +13.8
==============================  ==================  ==================

Feed rows: the required two rows read 0.90% and 0.68% (release 1.1) and 1.01% and 0.75%
(grade), the bump array 0.64% and 0.30%, and 0.73% and 0.33%.

Function of the columns
-----------------------

==============================  ==================  ==================
Check                           release 1.1 column  grade column
==============================  ==================  ==================
Bench runs                      13 of 13            13 of 13
Gate-level items                18 of 18            18 of 18
Lines, branches                 99.71%, 99.30%      99.71%, 99.30%
Mutants caught, all             27 of 30 (90%)      27 of 30 (90%)
Mutants caught, control         15 of 20 (75%)      15 of 20 (75%)
==============================  ==================  ==================

The surviving mutants of release 1.1's column are those of runs 013 and 014:
``mult_block_2x2.sv:11``, ``cluster.sv:453`` and ``lag_multiplier.sv:40``, and of the control
draw ``cluster.sv:345``, ``cluster.sv:164``, ``correlator.sv:42``, ``tap_round.sv:226`` and
``twiddle.sv:63``; ``correlator.sv:79`` (a reset held off) is set aside by the command, as in
run 016. The grade's column leaves the same mutants alive, so no mutant survives that was caught before.

Column figures
--------------

==============================  ==================  ==================
Figure                          release 1.1 column  grade column
==============================  ==================  ==================
Port setup at SS, hold at FF    +31.6 ps, +15.7 ps  +20.9 ps, +7.0 ps
IR drop, VDD and VSS            0.322%, 0.197%      0.343%, 0.227%
Power, workload at TT           425.1 mW            467.5 mW
==============================  ==================  ==================

What failed or stayed open
--------------------------

- Both columns are open on the sdc check (``tool:`` rows, 17 of 21 items each), which the
  command reads against the mean clock arrival at the instances' clock pins. At SS it finds
  the inputs' minimum above 0 (APB 0.054 ns in release 1.1's column and 0.052 ns in the
  grade's, streams and scan 0.169 ns in both) and the outputs' maximum under the budget (APB
  1.946 of 2 ns and 1.948 of 2 ns, east stream 0.443 of 0.612 ns and 0.373 of 0.542 ns). Run
  again with this version of the command on release 1.1's column alone (``--only sdc``) before
  the release run, it gave the same items as in run 016. ``make flat-timing`` and
  ``make flat-timing-1200`` stand in and pass.
- Nothing else failed. CI did not run on abffcb3 itself. It passed on a clean clone of
  59931f0 (17 of 17 steps, 1,022 s), whose changes after abffcb3 are this record, the README,
  the design review and the open-item rows.

Run 021: release 2.0
====================

Commit eadccd8 was cloned afresh into an empty build folder, and ``make signoff
SIGNOFF_RECORD=--record`` ran from 19:15 to 23:06 UTC (3 h 51 min), with no other build or
sign-off run on the machine. It built release 1.0 from RTL to GDS, the patch
``ro_write_error`` on its routed database (release 1.1), the 1.2 GHz grade and the spare-cell
block (release 2.0) on the patch's routed database, and the three columns; ran every own
check beside the four partition sign-off runs, and then the three column sign-off runs one
after the other. ``make signoff`` ended with exit 0. This is the release run of
release 2.0, and every figure below comes from it alone.

The layouts are those of the development builds: release 1.0's final DEF is
``ed0959b318c0…``, the patch build's GDS ``1a6c5c31ecaa…``, the grade's final DEF
``0ae61c8779ff…``, release 1.1's column DEF ``10082d9f3003…`` and the grade column's
``df238b8dde26…`` (as in runs 016 and 017); release 2.0's final DEF ``46438686b9df…``, its
GDS ``ee730cf15ab3…`` and its column's DEF ``fc2fc66b9636…`` are byte for byte those of
run 020's development build.

Verdicts
--------

::

    SIGNOFF PASS doppler: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS doppler-eco-ro_write_error: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS doppler_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS doppler_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN doppler_column (not signed off): 27 passed; open: sdc; not applicable: frozen, antenna, rebuilt, goals, faults, record
    SIGNOFF OPEN doppler_column_1200 (not signed off): 27 passed; open: sdc; not applicable: frozen, antenna, rebuilt, goals, faults, record
    SIGNOFF OPEN doppler_column_spares (not signed off): 27 passed; open: sdc; not applicable: frozen, antenna, rebuilt, goals, faults, record

Release 2.0's configuration was also run with ``--release`` on the same build, by hand after
``make signoff`` ended (23:11 to 23:27 UTC, nothing else on the machine), with its own output
folder; its ``record`` check then compared the figures that ``--record`` had written, and
passed::

    SIGNOFF PASS doppler_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults

The four partitions are signed off; each column is open on its sdc check alone, the
``tool:`` rows of ``tb/pending``.

Release 2.0's frozen table and goals pass: ports, pins, pin order, outline, placement and
clock tree with 0 changes against release 1.1's final DEF; cells moved 0, removed 0, added
845 (the spare and tie count, at least and at most), setup at SS +37.1 ps (goal at least
+35.8 ps), hold at FF +6.2 ps (goal at least +5.0 ps), group throughput 512.84 cycles (at most
520), die area 22,121 um2. Its ``record`` check reads "not applicable" while ``--record``
writes the row, as the grade's does; ``--record`` wrote the rows of ``doppler_1200``,
``doppler_spares``, ``doppler_column``, ``doppler_column_1200`` and
``doppler_column_spares`` into the clone's ``runs/signoff.csv``, which the project's copy now
holds.

Own checks
----------

Every own check of ``make signoff`` passed (``build/signoff/checks``), 32 in all::

    PASS own-checks                      PASS spares-checks
    PASS equivalence-routed              PASS spares-equivalence
    PASS scan-shift                      PASS spares-floorplan-check
    PASS reset-xcheck                    PASS spares-floorplan-check-fails
    PASS handoff-1.0                     PASS spares-clock-check-fails
    PASS patch-own-checks                PASS spare-report
    PASS patch-scan-shift                PASS spare-report-fails
    PASS patch-reset-xcheck              PASS spares-liberty
    PASS patch-equivalence               PASS spares-liberty-fails
    PASS patch-equivalence-fails         PASS handoff
    PASS patch-bench-fails               PASS flat-timing
    PASS patch-column-bench-fails        PASS column-feed-rows
    PASS handoff-1.1                     PASS flat-timing-1200
    PASS grade-checks                    PASS column-feed-rows-1200
    PASS grade-equivalence               PASS flat-timing-spares
    PASS handoff-1.2                     PASS column-feed-rows-spares

Releases 1.0 to 1.2 read as in run 017: ``clk`` insertion 249.9 ps and skew 25.8 ps at SS,
SLVT 2.6% (1,391 of 52,633 cells in release 1.1), views within 0.6 ps of flat timing at SS,
TT and FF, 7,598 scan flops on 8 chains, reset X check passing on RTL and netlist, the patch
proved equal to the patched RTL and not equal to release 1.0's at ``apb_pslverr``, the
patched bench and column bench caught on release 1.0's RTL, and release 1.0, 1.1 and 1.2's
hand-offs with 17 files each and 0 faults.

Release 2.0's own checks:

- Clock tree at SS, TT and FF in both modes: ``clk`` 7,525 clock pins, insertion 248.8 ps
  and skew 25.5 ps at SS (185.1 and 24.4 ps at TT, 149.0 and 23.8 ps at FF), ``pclk``
  84.9 ps and 2.2 ps at SS, worst clock slew 78.3 ps, 0 faults; 65 spare flops with their
  clock pins tied, 65 expected. Bad inputs (64 expected) caught in both checks.
- SLVT share 2.6% (1,391 of 53,478 cells, limit 28%); utilization 53.6% (11,854.9 of
  22,120.5 um2).
- Views against flat timing: 1,108 port checks at each corner, largest difference 0.6 ps.
- Scan: 7,598 scan flops on 8 chains (lengths 1073, 1074, 1074, 1073, 1074, 1074, 1074, 82),
  65 spare flops on none; scan shift through every chain passes. Bad input (one flop off
  chain 2) caught: ``FAIL scan_chains: lengths 1073 1074 1 1073 …``.
- Reset X check on RTL and netlist.
- Equivalence of the routed netlist with release 1.1's RTL: EQUIVALENT.
- Spare report: 65 groups in 10 units (at least 2 each), farthest logic cell 19.43 um from a
  group (limit 20 um), utilization 53.592% (limit 54%), 5 clock branches (``clk``, its three
  gated branches, ``pclk``). Bad input (one group of the APB bridge) caught:
  ``FAIL groups: apb_bridge has 1, at least 2``.
- Liberty against release 1.1's, 1,708 tables at each corner: largest difference 7.93 ps at
  SS, 6.03 ps at TT and 4.55 ps at FF, each on ``clk`` to ``scan_out[1]`` (limit 10 ps). Bad
  input caught: ``FAIL arc m_axis_tvalid/clk/rising_edge/-/1'b1/cell_rise/0 differs by
  11.00 ps, over 10 ps``.
- Hand-off of release 2.0: 18 files with 0 faults, its abstract and pin order the same files
  as release 1.1's.

Leakage
-------

``make spares-leakage`` (committed after eadccd8, and run by hand on this run's power tables
once ``make signoff`` had ended) splits the
leakage at TT by kind of instance, in uW::

    part          before uW   after uW  change uW  instances
    macros           902.30     902.30      +0.00          7
    resized            5.38       2.56      -2.82       4452
    spares             0.00       0.57      +0.57        845
    other cells       64.42      64.42      +0.00     377649
    cells             69.80      67.56      -2.24
    total            972.10     969.86      -2.24
    macros' share of the leakage: 92.8% before, 93.0% after

The seven SRAMs hold 92.8% of the leakage at TT ("other cells" counts fill and tap cells too,
which leak nothing). The downsized cells leak half as much as
before, and the spares add a fifth of that saving back, so the standard cells' leakage falls
by 3.2% and the block's by 0.2%. The script fails on a table without a leakage column
(``FAIL …: no column leakage_w``, seen once on such a table), an unparsed line, or parts that
do not add up to the total.

Release 1.1 against release 2.0
-------------------------------

===================================  =====================  =====================
Figure                               Release 1.1            Release 2.0
===================================  =====================  =====================
Setup at SS, 5% OCV (sign-off)       +37.8 ps               +37.1 ps
Hold at FF (sign-off)                +6.1 ps                +6.2 ps
Standard-cell area (sign-off)        7,542.6 um2            7,460.7 um2
Utilization (limit 54%)              53.962%                53.592%
Cells by flavour: LVT, SLVT          51,242, 1,391          52,087, 1,391
Cells resized from release 1.1       none                   4,452
Spare groups, cells, area            none                   65, 845, 74.9 um2
Leakage at TT                        0.972 mW               0.970 mW
Power, workload at TT                53.12 mW               52.58 mW
Insertion, skew at SS (350, 80 ps)   249.9 ps, 25.8 ps      248.8 ps, 25.5 ps
IR drop, partition (limit 1%)        0.574%                 0.574%
IR drop, column (limit 2%)           0.322%, 0.197%         0.292%, 0.197%
Column hold buffers                  1,074                  472
Column port slack, setup and hold    +31.6 ps, +15.7 ps     +59.2 ps, +6.9 ps
Column flat timing, setup at SS      +21.6 ps               +35.1 ps
Column flat timing, hold at FF       +6.1 ps                +6.2 ps
East stream in the column, at SS     +21.6 ps               +50.2 ps
Column power, workload at TT         425.1 mW               421.1 mW
===================================  =====================  =====================

Columns
-------

Release 2.0's column was built after its hand-off's manifest found the abstract and pin order
equal to release 1.1's by checksum. It has 472 hold buffers, all at instance inputs from the
column's stream and scan ports, against release 1.1's column's 1,074, since its hold session
estimates the spine wires on M6 as the grade's column does.

Flat timing, worst slack in ps (``make flat-timing``, ``make flat-timing-1200``, ``make
flat-timing-spares``):

==============================  ==================  ==================  ==================
Item                            release 1.1 column  grade column        release 2.0 column
==============================  ==================  ==================  ==================
All, setup at SS                +21.6               +0.4                +35.1
All, hold at FF                 +6.1                +5.5                +6.2
West stream, setup at SS        +35.3               +32.8               +55.2
East stream, setup at SS        +21.6               +13.8               +50.2
Slot bus, setup at SS           +539.2              +432.5              +536.3
==============================  ==================  ==================  ==================

Feed rows: the required two rows read 0.90% and 0.68% (release 1.1), 1.01% and 0.75%
(grade) and 0.88% and 0.68% (release 2.0); with three rows (the bump array) 0.64% and 0.30%,
0.73% and 0.33%, and 0.62% and 0.29%.

==============================  ==================  ==================  ==================
Check or figure (sign-off)      release 1.1 column  grade column        release 2.0 column
==============================  ==================  ==================  ==================
Bench runs                      13 of 13            13 of 13            13 of 13
Gate-level items                18 of 18            18 of 18            18 of 18
Lines, branches                 99.71%, 99.30%      99.71%, 99.30%      99.71%, 99.30%
Mutants caught, all             27 of 30 (90%)      27 of 30 (90%)      27 of 30 (90%)
Mutants caught, control         15 of 20 (75%)      15 of 20 (75%)      15 of 20 (75%)
Port setup at SS, hold at FF    +31.6, +15.7 ps     +20.9, +7.0 ps      +59.2, +6.9 ps
IR drop, VDD and VSS            0.322%, 0.197%      0.343%, 0.227%      0.292%, 0.197%
Power, workload at TT           425.1 mW            467.5 mW            421.1 mW
==============================  ==================  ==================  ==================

The three columns leave the same mutants alive as in runs 013 to 017:
``mult_block_2x2.sv:11``, ``cluster.sv:453`` and ``lag_multiplier.sv:40``, and of the control
draw ``cluster.sv:345``, ``cluster.sv:164``, ``correlator.sv:42``, ``tap_round.sv:226`` and
``twiddle.sv:63``; ``correlator.sv:79`` (a reset held off) is set aside by the command. The
figures of release 1.1's column and of the grade's equal run 017's.

What failed or stayed open
--------------------------

- The three columns are open on the sdc check alone (``tool:`` rows, 17 of 21 items each),
  which the command reads against the mean clock arrival at the instances' clock pins. At SS
  it finds the inputs' minimum above 0 (APB 0.054, 0.052 and 0.053 ns in release 1.1's, the
  grade's and release 2.0's column; streams and scan 0.169 to 0.171 ns) and the outputs'
  maximum under the budget (east stream 0.443 of 0.612 ns, 0.373 of 0.542 ns and 0.441 of
  0.612 ns). This run tried the rows again with the same result. ``make flat-timing``,
  ``make flat-timing-1200`` and ``make flat-timing-spares`` stand in and pass.
- ``record`` reads "not applicable" in the runs with ``--record`` (release 1.2, release 2.0
  and the three columns), which wrote their figures and compared none; release 1.0's and
  release 1.1's runs compared theirs and passed.
- CI did not run on eadccd8 itself; it passed on a clean clone of 339141f, which adds the
  leakage script, this record and the documents (17 of 17 steps, 770 s).
- Nothing else failed. The weaknesses of release 2.0 found in its development stand: the
  recovery changes far more cells than the spares need (4,452 resized, 156.8 um2 freed for
  74.9 um2, 10,964 nets rerouted), and four groups stay over 5 um from their bin's centroid
  (the farthest 14.6 um). No metal-only fix has used the spares yet (design review, rows SR-2
  and SR-5).

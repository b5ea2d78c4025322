Run 019: spare stage with the second recovery attempt and reach-first placement
==============================================================================

Development runs of release 2.0 on the working build (``build/doppler-spares``, stage at four
threads), after run 018 left the spare report failing and 41 groups placed. The stage was
changed in three ways ("Back end", section "Spare cells (release 2.0)"), then the block was
finished, signed off without ``--record``, and its own checks, hand-off and column were
made. This is not the release run of 2.0, which is to be made from a clean checkout with
``make signoff``.

.. image:: 019-spares.png
   :width: 560

The block after the stage: the 65 spare groups in blue, SLVT cells in red, SRAMs in grey.

What changed and why
--------------------

- Free gaps read past a row's end. The rows are cut around the SRAMs and their 2 um halo,
  so several rows share a y, and the stage's gap list ran each gap on to the next cell of the
  whole y, over the halo and, at the ping-pong buffers, over an SRAM. In the first run of the
  new placement 179 spare cells stood there and the legalizer moved them, one group by 10 um.
  Gaps are now clipped to their own row; the legalizer then moved none of 845 spare cells.
- Reach. Per-unit bins place groups where a unit is dense, and left 144 logic cells over
  20 um (run 018). A single-group repair move after the bins, tried first, found no move that
  gained (each group alone reaches many cells), and 154 cells stayed over. The placement
  script ``scripts/spare_sites.py`` now finds first the places that the reach needs (a greedy
  cover with 0.9 um held back for the distance from a place to its group's centroid), gives
  each to a unit that owns cells there, and places the units' other groups by k-means bins
  with those places held. 37 places hold every logic cell within 18.7 um.
- Second recovery attempt. The first attempt (run 018) could only take the sizes that the
  flow may use, and most logic was already at the smallest of those. The second also takes
  the ``x1p`` and ``xp`` sizes, which the flow bars from synthesis and repair for their weak
  drive, under the same rule: 130 ps kept at the output on the released wires, and the
  electrical limits and hold. The spare budget is now taken from release 1.1's standard-cell
  area (7,542.6 um2, 65 groups) rather than from the area after downsizing.

Stage report
------------

::

    before cells 55820 area 11936.77 um2 of 22120.54, utilization 53.962%, 8.33 um2 under 54%
    before ends under 130 ps: 879
    kept: 7918 clock-tree and 1367 port-path cells
    downsize first attempt step 1: 1367 cells one size down, 29 taken back in 1 passes
    downsize first attempt step 2: 1077 cells one size down, 61 taken back in 1 passes
    downsize first attempt step 3: 310 cells one size down, 56 taken back in 1 passes
    downsize first attempt cells 55820 area 11894.72 um2 of 22120.54, utilization 53.772%, 50.38 um2 under 54%
    downsize second attempt step 1: 4012 cells one size down, 294 taken back in 2 passes
    downsize second attempt step 2: 424 cells one size down, 260 taken back in 2 passes
    downsize second attempt step 3: 352 cells one size down, 323 taken back in 2 passes
    downsize second attempt step 4: 372 cells one size down, 291 taken back in 2 passes
    downsize second attempt step 5: 345 cells one size down, 302 taken back in 2 passes
    downsize second attempt cells 55820 area 11757.78 um2 of 22120.54, utilization 53.153%, 187.31 um2 under 54%
    downsize: 393 cells back for hold or electrical limits in 2 passes
    downsize: 0 cells back from paths under 135 ps in 0 passes
    downsized cells 55820 area 11780.00 um2 of 22120.54, utilization 53.254%, 165.09 um2 under 54%
    spares: 1% of release 1.1's 7542.6 um2 is 65 groups of 1.152 um2, 165.09 um2 free for 143; placing 65
    spares: reach sites 37, 0 logic cells left beyond them
    spares: reach 0 moves, 0 logic cells beyond 19500 dbu, farthest _090742_ at 18660 dbu
    spares: 65 groups placed, 845 cells
    spares cells added 845 removed 0 resized 4452 moved 0 nets rerouted 10964
    spares router violations 0
    after func ss setup wns 35.1 tns 0.0 hold wns 17.6 tns 0.0
    after func ff setup wns 121.7 tns 0.0 hold wns 6.2 tns 0.0
    after limits slew 0 capacitance 0 fanout 0
    after cells 56665 area 11854.87 um2 of 22120.54, utilization 53.592%, 90.22 um2 under 54%
    after ends under 130 ps: 873
    downsized cells 4452, under 130 ps on routed wires 0, ends fallen under it through them 0
    setup at SS 35.1 ps (release 1.1 35.0 ps, floor 33.0 ps), hold at FF 6.2 ps (floor 5 ps)

Groups per unit (cells traced to the registers they feed first; control units twice their
share): ingest 3, transform 25, tap_round 5, cluster 6, correlator 7, rotator 7,
slot_timing 2, axis_out 3, reg_file 4, apb_bridge 3.

Endpoint slack at SS, 10 ps bins (the count of ends from each bin's lower edge)::

    before  30:36 40:72 50:81 60:110 70:157 80:93 90:83 100:88 110:85 120:74 130:70 140:90 150:104 160:87 ... 300+:5133
    after   30:41 40:73 50:83 60:94 70:162 80:98 90:83 100:90 110:78 120:70 130:80 140:79 150:123 160:110 ... 300+:4264

Sign-off run
------------

``signoff run signoff/doppler_spares.toml --out build/signoff-spares`` on that build, with
goals cells added 845 (65 groups of 13)::

    SIGNOFF PASS doppler_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults

The frozen table (ports, pins, pin order, outline, placement and clock tree against release
1.1's final DEF, ``spare_*`` excepted as in run 018) and every goal pass: cells moved 0,
removed 0, added 845, resized 4,452, setup at SS +38.1 ps (at least +35.8), hold at FF
+6.1 ps (at least +5).

==================================  ================  ================  ================
Figure (sign-off)                   release 1.1       run 018           run 019
==================================  ================  ================  ================
Setup at SS, hold at FF             +37.8, +6.1 ps    +37.8, +6.1 ps    +38.1, +6.1 ps
Utilization                         53.962%           53.997%           53.592%
Cells resized                       0                 1,237             4,452
Spare groups, cells                 0                 41, 533           65, 845
Power, workload at TT               53.12 mW          53.08 mW          52.58 mW
Leakage at TT                       0.972 mW          0.971 mW          0.970 mW
IR drop, worst rail                 0.574%            0.574%            0.574%
==================================  ================  ================  ================

Leakage falls by 0.002 mW only; the workload power falls by 0.54 mW. Why the smaller
cells save so little leakage was not looked into.

Own checks on the build
-----------------------

- Clock tree at SS, TT and FF in both modes: ``clk`` 7,525 clock pins, insertion 248.7 ps,
  skew 25.5 ps at SS; 65 spare flops with their clock pins tied, 65 expected.
- Scan shift, reset X check, SLVT share (1,391 of 53,340 logic cells, 2.6%), views against
  flat timing: pass (``make spares-checks``).
- ``make spares-equivalence``: EQUIVALENT.
- Floorplan and scan check: pass; its bad input caught
  (``FAIL scan_chains: ... 1073 scan flops in no chain``).
- Spare-count bad inputs of the clock-tree check and the scan trace caught (65 found, 64
  expected).
- Spare report: groups PASS (65 in 10 units), distance PASS (farthest logic cell
  ``_090742_`` 18.66 um from a group), utilization PASS (53.592%), clock PASS (five
  branches). Its bad input caught (``FAIL groups: apb_bridge has 1, at least 2``).
- Liberty against release 1.1's: 1,708 tables of arcs at each corner, largest difference
  8.10 ps at SS, 6.14 ps at TT and 4.63 ps at FF, all on ``clk`` to ``scan_out[1]``, which
  is faster in release 2.0: the last flop of chain 1 (``u_ingest.buffer_data[63]``) also
  drives ``_060464_``, an ``INVx3`` now ``INVx1``, so its output carries less load. Its bad
  input (one table raised by 11 ps) is caught.

Column of release 2.0
---------------------

``make column-spares`` (after ``make handoff-2.0``, whose manifest finds the abstract and pin
order equal to release 1.1's) built ``doppler_column_spares`` with its hold session
estimating the spines on M6, and each instance drawing 52.6 mW (the sign-off run above).

- Hold buffers: 468, all at instance inputs from the column's ports (``s_axis_tdata`` 412,
  ``scan_in`` 32, ``s_axis_tuser`` 24), against 1,074 in release 1.1's column and 512 in the
  grade's.
- Flat timing (``make flat-timing-spares``), 51 and 55 checks in the two modes, all passing:
  SS setup +35.1 ps (inside an instance), west stream +56.3 ps, east stream +51.2 ps; FF
  hold +6.2 ps (inside an instance), west stream +14.2 ps, east stream +18.0 ps; the slot bus
  between every pair of neighbours at +54.3 ps or more. Its bad inputs (a 700 ps ``clk``,
  a west stream budget of 500 ps) are caught (``make flat-timing-spares-fails``).
- Feed rows (``make column-feed-rows-spares``): one row 0.88% (VDD), two rows (required)
  0.88%/0.68%, three rows 0.62%/0.29%, 0.30% at the instances.

``signoff run signoff/doppler_column_spares.toml --out build/signoff-column-spares``, started
before its ``tool:`` row was written, and without ``--record``::

    SIGNOFF FAIL doppler_column_spares (not signed off): 27 passed; failed: sdc, record; not applicable: frozen, antenna, rebuilt, goals, faults

``record`` fails because ``runs/signoff.csv`` holds no row of this configuration yet; the
release run writes it with ``--record``. The sdc items are those of release 1.1's column
(input minimum 0.054 ns for APB and 0.170 ns for the streams and scan, east stream maximum
0.442 of 0.612 ns), and with the row in ``tb/pending`` a run of that check alone
(``--only sdc``) ends open on it. Bench 13 of 13, gate-level 18 of 18, coverage 99.71% and
99.29%, mutants 90% and 75%, the same survivors as release 1.1's column.

==================================  ===================  ===================
Column figure (sign-off)            release 1.1 (017)    release 2.0 (019)
==================================  ===================  ===================
Port setup at SS, hold at FF        +31.6, +15.7 ps      +58.7, +6.9 ps
Power, workload at TT               425.1 mW             421.1 mW
Drop, VDD and VSS                   0.322%, 0.197%       0.290%, 0.198%
Hold buffers of the column          1,074                468
==================================  ===================  ===================

What is open
------------

- The groups on the 37 reach places stand within their unit's cells but not at the centroid
  of a bin of them, which is the plan's rule; the other 28 do.
- The release run of 2.0 from a clean checkout, with ``--record``.

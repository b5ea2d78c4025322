Run 018: first spare-cell stage on release 1.1
==============================================

The spare stage (``flow/spares.tcl``, "Back end", section "Spare cells (release 2.0)") ran
on a copy of release 1.1's routed database from before fill in ``build/doppler-spares``, at
four threads, in about 70 s a run. This record holds the development runs of the stage, the
first sign-off run of ``doppler_spares`` and the own checks made on it. Release 2.0 is not
made: the spare report fails on the distance rule, and the column, hand-off and release run
are still to come.

.. image:: 018-spares.png
   :width: 560

The block after the stage: spare groups in blue, SLVT cells in red, SRAMs in grey.

Stage runs
----------

The first run ended with setup at SS at -17.7 ps after the downsizing. The worst path ran
through ``_059502_``, an ``AND2x6`` that the stage had turned into an ``XOR2x1``: the loop
that takes cells back used the last value of a loop variable in place of each cell's own
released master. With that fixed, 70 slew misses remained at the loads of downsized drivers.
The timer lists the load pins, so the stage now takes back the drivers of each listed pin and
the drivers one level above them, until no miss is left. The stage's floor for setup was
also changed from sign-off's figure less 2 ps (+35.8 ps) to the stage's own figure for
release 1.1 less 2 ps (+33.0 ps), since the stage reads +35.0 ps where sign-off reads
+37.8 ps.

A first sign-off run found 13 downsized cells moved by a few sites (``frozen`` placement and
the goal ``cells_moved``): the legalizer had been free to move resized cells while the
spares were placed. The stage now keeps them locked meanwhile. The same run counted the 41
spare flops as added to the clock tree; the configuration lists ``spare_*`` under
``except``, since their clock pins are tied low and join no clock net. The run that the
second sign-off run below judged::

    before func ss setup wns 35.0 tns 0.0 hold wns 17.6 tns 0.0
    before func ff setup wns 121.9 tns 0.0 hold wns 6.1 tns 0.0
    before cells 55820 area 11936.77 um2 of 22120.54, utilization 53.962%, 8.33 um2 under 54%
    before ends under 130 ps: 879
    kept: 7918 clock-tree and 1367 port-path cells
    downsize step 1: 1367 cells one size down, 29 taken back in 1 passes
    downsize step 2: 1077 cells one size down, 61 taken back in 1 passes
    downsize step 3: 310 cells one size down, 56 taken back in 1 passes
    downsize: 73 cells back for hold or electrical limits in 1 passes
    downsized cells 55820 area 11897.23 um2 of 22120.54, utilization 53.784%, 47.87 um2 under 54%
    spares: 1% of 7503.1 um2 is 65 groups of 1.152 um2, 47.87 um2 free for 41; placing 41
    spares: 41 groups placed, 0 of them split over nearby gaps, 533 cells
    spares cells added 533 removed 0 resized 1237 moved 0 nets rerouted 2326
    spares router violations 0
    after func ss setup wns 35.1 tns 0.0 hold wns 17.5 tns 0.0
    after func ff setup wns 121.9 tns 0.0 hold wns 6.2 tns 0.0
    after limits slew 0 capacitance 0 fanout 0
    after cells 56353 area 11944.45 um2 of 22120.54, utilization 53.997%, 0.64 um2 under 54%
    downsized cells 1237, under 130 ps on routed wires 0, ends fallen under it through them 0

The first ``release 1.1`` figure of 8.33 um2 under 54% is the stage's own; the plan's
9.2 um2 was taken from an earlier sum.

==================================  ================  ================
Figure (stage report)               release 1.1       after the stage
==================================  ================  ================
Setup at SS, hold at FF             +35.0, +6.1 ps    +35.1, +6.2 ps
Cell area with SRAMs and taps       11,936.77 um2     11,944.45 um2
Utilization                         53.962%           53.997%
Cells resized (downsized)           0                 1,237
Area freed by downsizing            0                 39.54 um2
Spare groups, cells, area           0                 41, 533, 47.2 um2
Endpoints under 130 ps at SS        879               877
==================================  ================  ================

Area recovery
-------------

The recovery frees 39.5 um2, less than the 66.4 um2 that 65 groups need, so 41 groups are
placed (63% of the 1% goal). Three steps of one size down each, with 1,367 port-path and
7,918 clock-tree cells, registers and clock gates kept, reach all that the 130 ps rule
allows among the cells that the flow may use: in release 1.1 most logic cells are already the
smallest allowed size (``INVx1``, ``BUFx2``, ``NAND2x1`` and so on, the ``xp`` sizes being
barred in the flow), and the largest single source is the hold buffers (536 of them from
``BUFx4`` to ``BUFx2``, 15.6 of the 39.5 um2), then inverters (``INVx3`` and ``INVx4``, 6.2 um2). This is one attempt. A shortfall is to be accepted only after three
different, well-founded attempts, so two more are still to be made.

Placement
---------

Per-unit k-means bins (the plan's rule) leave 144 logic cells over 20 um from a group, the
farthest ``_090742_`` at 33.3 um. Nearly all of them lie in the channel between the banks,
which is closed to spares (x 112.5 to 150.4 um, the banks' hull with 2 um), and along the
east edge beside the history SRAM. A second placement that spreads the places by
farthest-point selection over every logic cell and then hands them to the units reached
18.2 um at the places themselves, but the places that fell in the closed channel moved to
its edges and 161 cells stayed over 20 um, and some groups landed far from their unit's
cells; it was not kept. Groups at both mouths of the channel, at its mid height, would bring
its cells within about 19 um.

Sign-off run
------------

``signoff run signoff/doppler_spares.toml --record`` on that build (the first record of
``doppler_spares`` in ``runs/signoff.csv``)::

    SIGNOFF PASS doppler_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen table (ports, pins, pin order, outline, placement and clock tree against release
1.1's final DEF) and every goal pass: cells moved 0, removed 0, added 533 (41 groups of 13),
resized 1,237, setup at SS +37.8 ps (goal at least +35.8 ps), hold at FF +6.1 ps. Equivalence
proves 7,603 registers' next states and 117 outputs equal to release 1.1's synthesized
netlist with the spares in.

==================================  ================  ================
Figure (sign-off)                   release 1.1       spare stage
==================================  ================  ================
Setup at SS, hold at FF             +37.8, +6.1 ps    +37.8, +6.1 ps
Utilization                         53.962%           53.997%
Power, workload at TT               53.12 mW          53.08 mW
Leakage at TT                       0.972 mW          0.971 mW
IR drop, worst rail                 0.574%            0.574%
==================================  ================  ================

Own checks
----------

- Clock tree at SS, TT and FF in both modes: insertion 248.3 ps and skew 25.0 ps at SS
  (``clk``), the 41 spare flops with their clock pins tied as expected.
- SLVT 2.6% (1,391 of 53,166 cells), utilization 54.0% (11,944.4 of 22,120.5 um2).
- Views within 0.6 ps of flat timing at SS, TT and FF (1,108 port checks each), and the
  abstract equal to release 1.1's (``50fe9290925c…``).
- Scan shift: 7,598 scan flops on 8 chains, 41 spare flops on none, 8 of 8 passed. Reset X
  check 16 of 16 on the RTL and on the routed netlist.
- ``make spares-equivalence``: EQUIVALENT.
- Floorplan and scan check on the stage's DEF: every check passes, ``41 spare flops out of
  the chains, 41 expected``. Its bad input (one functional flop off chain 2) is caught:
  ``FAIL scan_chains: ... 1073 scan flops in no chain``. The check's search through buffers
  was deepened from 6 to 24 levels and the test gate is now found through the buffers of
  ``test_mode``, since on a routed block the chains run through hold and port buffers; on
  the placed block it reads as before.
- Spare flop counts: the clock-tree check and the scan trace with 40 expected fail as they
  must (``make spares-clock-check-fails``).
- Spare report: groups PASS (at least two a unit), utilization PASS (53.997%), clock PASS
  (five branches: ``clk``, its three gated branches and ``pclk``), distance FAIL (144 cells
  over 20 um, the farthest at 33.3 um). Its bad input (all but one apb_bridge group left
  out) is caught: ``FAIL groups: apb_bridge has 1, at least 2``.
- ``make handoff-2.0`` built every view and passed the pin, view and SDC read-back checks,
  and stopped at the spare list, since the spare report fails.

What is open
------------

- The spare report fails on the distance rule (144 cells over 20 um).
- 41 groups, not 65: one recovery attempt so far.
- The column of release 2.0, its flat timing and sign-off, the hand-off's Liberty
  comparison, and the release run of 2.0 have not been made.

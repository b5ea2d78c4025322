Run 022: release 2.1, the first metal-only fix
==============================================

This run built release 2.1 in the development build folder and signed it off there: the
patch ``write_refused_flag`` on release 2.0's final routed database (``make fix``), its column
(``make column-write-refused``), both sign-off runs, the own checks of the fix and the
hand-off. It is not a release run: release 2.0's build came from earlier sessions, and the
fresh-clone run of ``make signoff`` with release 2.1 in it is still to come.

Stage
-----

``patch.tcl`` found the objects by query and wrote them to ``eco/changes.rpt``::

    clock leaf: clknet_leaf_3_clk, the leaf net on the clock pins of the five status flops
    write strobe: _037464_, from _080387_ (AND2x2_ASAP7_75t_L) on _011591_ (pending and access_write) and _036774_ (address decode of STATUS)
    reset: net162, active high; the flops' reset inputs are net162, net163, all driven from net162
    groups: spare_reg_file_3 for the flop and its next-state logic, spare_reg_file_1 for the read term
    scan: between u_reg_file.status\[1\]$_DFF_P_ and u_reg_file.status\[4\]$_DFF_P_ on _000162_, scan enable scan_enable_0_2391967
    changed nets: 26
    used spares: 11

The first attempt used the reset input of status bits 0 and 3, ``net163``, which has wires on
M7; ``patch.tcl`` now takes the common source of the flops' reset inputs, ``net162``, which
drives bits 1, 2 and 4 directly and ``net163`` through an inverter, and has no wire above M6.
The held-layer route of the 26 changed nets took 4 s on eight threads with every other net
(57,191) held as special wiring, and the router left no violation. The stage's timing on its
own extraction equals release 2.0's::

    func ss setup wns 35.1 tns 0.0 hold wns 17.6 tns 0.0
    func ff setup wns 121.8 tns 0.0 hold wns 6.2 tns 0.0
    shift ss setup wns 640.0 tns 0.0 hold wns 17.6 tns 0.0
    shift ff setup wns 771.8 tns 0.0 hold wns 6.2 tns 0.0

The paths through the fix keep at least 379.6 ps of setup at SS (``access_address[4]`` to
``response_read_data[5]``); the least hold through it at FF is 14.9 ps, from the flag's flop
to ``status[4]`` on the scan link, so no spare buffer was needed for hold.

The first build's abstract differed from release 2.0's: a DEF lists the supply pins first and
the released database made them last, so the database read from the spliced DEF wrote
``VDD`` and ``VSS`` first in the LEF. ``flow/metal_load.tcl`` now makes the supply pins again
after the signal pins, and the abstract is release 2.0's file byte for byte.

Layers
------

``make fix-layers``, from the two final DEFs:

======  ============  ======  ============
Layer   Nets changed  Layer   Nets changed
======  ============  ======  ============
M1      25            V1      25
M2      26            V2      26
M3      26            V3      14
M4      15            V4      8
M5      8             V5      6
M6      6             V6      0
M7      0             V7      0
M8      0             V8      0
M9      0
======  ============  ======  ============

No cell's master or place differs, and no special net differs on any layer. The bad input,
one M7 wire moved by 80 nm, fails (``FAIL M7: 1 nets differ``).

Sign-off
--------

The configuration ``doppler_write_refused`` was run whole with six cores and ``--record``
(03:28 to 03:57 UTC, beside the column's run), after a first whole run had failed on
``record`` alone, since ``runs/signoff.csv`` held no row for the new configuration::

    SIGNOFF PASS doppler_write_refused: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen table passes all 14 items, the clock tree with its one allowed change (the used
flop's clock pin, from ``spare_reg_file_3_tielo`` to ``clkbuf_leaf_3_clk``), and so do the
layers M7, M8, M9 and V6 to V8. The goals pass: cells added, removed, moved and resized 0,
setup at SS +37.6 ps (goal at least +35.1), hold at FF +6.2 ps (goal at least +5.0) in both
modes. The command counts 26 nets rerouted. Its equivalence passes with the used flop matched
to the new status bit, the bench passes 16 items, gate-level runs 24, and the mutants leave
the known survivor (``cluster.sv:104``). Power with the workload at TT reads 52.58 mW and
leakage 0.970 mW, as release 2.0's; drop 0.574%.

==============================  ==================  ==================
Figure (sign-off)               release 2.0 (021)   release 2.1 (022)
==============================  ==================  ==================
Setup at SS                     +37.1 ps            +37.6 ps
Hold at FF                      +6.2 ps             +6.2 ps
Cells added, removed, moved     845, 0, 0           0, 0, 0
Cells resized                   4,452               0
Nets rerouted                   10,964              26
Power, workload at TT           52.58 mW            52.58 mW
==============================  ==================  ==================

Cells and nets of release 2.0 count against release 1.1, those of release 2.1 against release
2.0.

Own checks
----------

All pass, and each bad input fails with its expected line:

* ``make fix-checks``: clock tree at SS, TT and FF in both modes (7,526 ``clk`` pins, 64 spare
  flops tied, the used flop on ``clknet_leaf_3_clk`` reached by ``clk``; insertion 248.8 ps and
  skew 25.5 ps at SS), SLVT 2.6%, utilization 53.6%, views within 0.6 ps of flat timing at SS,
  TT and FF (1,108 port checks each), scan shift through all eight chains (7,599 scan flops,
  chain 2 at 1,075 with the used flop), the reset X check of RTL and netlist.
* ``make fix-floorplan-check``, ``fix-clock-check``, ``fix-scan`` and their ``-fails``: the
  used flop off its chain (``FAIL used_spare: spare_reg_file_3_sdfh is on no chain``, chain 2
  at 1,074 where 1,075 is expected), its clock pin tied again (``FAIL func tt used spare ...
  has its clock pin tied``, 65 tied where 64 are expected).
* ``make fix-spare-report``: 11 spares used, as ``spares.txt`` lists; with the flop left off
  the list it fails (``FAIL used: spare_reg_file_3_sdfh is used but not listed``).
* ``make fix-liberty``: within 0.02 ps of release 2.0's at SS, 0.04 ps at TT, 0.03 ps at FF.
* ``make fix-equivalence``: EQUIVALENT, the used flop renamed to ``u_reg_file.status[5]`` in
  a copy of the netlist; against release 2.0's function the proof fails at
  ``apb_prdata[5]`` (``make fix-equivalence-fails``).
* ``make eco-bench-fails`` and ``eco-column-bench-fails`` with ``PATCH=write_refused_flag``:
  all ten partition runs and six column runs fail on release 2.0's function with their lines.
* ``make handoff`` (release 2.1): 18 files, 0 faults, the abstract and pin order equal to
  release 2.0's, layers changed M1 to M6 and V1 to V5, the eleven used spares marked.

Column
------

The column's hold repair inserts 470 buffers against release 2.0's column's 472, so its final
DEF differs from release 2.0's column (``fc2fc66b9636…``) in those buffers and the fill and
wires around them. Its constraints read the instances' mean clock arrival from the views'
sessions, which count one more ``clk`` register (7,526) and read 0.01 ps later at each
corner; nothing else the column reads changed. Flat timing (``make
flat-timing-write-refused``): setup at SS +35.1 ps, west stream +56.3 ps, east stream
+51.2 ps, all passing.

The column's whole run with eight cores and ``--record`` (03:28 to 04:37 UTC, beside the
partition's run until 03:57 and CI after it) ended::

    SIGNOFF FAIL doppler_column_write_refused (not signed off): 26 passed; failed: levels; open: sdc; not applicable: frozen, antenna, rebuilt, goals, faults, record

``levels`` read the partition's report of the first whole run, which had failed on
``record``, among the development folders. With that report removed, ``levels`` alone
passed on the partition's run with ``--record`` (``SIGNOFF PARTIAL ...: 1 passed``), so the
column is open on its sdc ``tool:`` row alone, as the other columns are. Its bench passes 13
items, gate-level runs 18, coverage 99.71% of lines, and the mutants 27 of 30 (90%) and 15 of
20 control (75%), with release 2.0's survivors: the new ``TRACK_LIVE`` check of the column
bench kills the mutant at ``reg_file.sv:144``, which the first whole run (with the bench
before that check) left alive at 26 of 30. Drop 0.291% on VDD, power 421.1 mW.

Since ``levels`` needs the partition's report, ``make signoff`` signs off release 1.1's
partition first and alone, and the partitions' lane signs off each later column's partition
before that column starts.

Memory
------

A column and a partition sign-off run side by side, with the own checks, a mutation
simulation and a second make of the build steps beside them, filled the machine's 47 GB, and
the system stopped the partition run in its mutants check (it was run again with six cores,
beside the column run alone, and peaked at 33 GB together). ``make signoff`` therefore runs the own checks after the
partitions, in the same lane, and gives the column lane eight cores and the partition lane
six.

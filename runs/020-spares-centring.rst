Run 020: spare groups centred on their bins
============================================

Development runs of release 2.0 on the working build, after run 019. In run 019 the groups
that stand on the places the 20 um reach needs were within their unit's cells but not at the
centroid of a bin of them, which the plan's placement rule asks: measured afterwards, with a
group's bin taken as its unit's cells nearer to it than to the unit's other groups, 22 of 65
groups lay over 5 um from their bin's centroid, ``spare_apb_bridge_0`` 39 um and
``spare_rotator_2`` 37 um. The placement script gained a fifth step, centring ("Back end",
section "Spare cells (release 2.0)"): in rounds, each group moves to its bin's centroid, or
half way there, when that brings it at least 0.5 um nearer and every logic cell stays within
19.5 um of a group. The gap list also became indexed by row, which cut the script from about
8 min to under 2 min with the new step. Recovery, group count and units are as in run 019.
This is not the release run of 2.0.

.. image:: 020-spares.png
   :width: 560

The block after the stage: the 65 spare groups in blue, SLVT cells in red, SRAMs in grey.

Stage report
------------

The recovery lines are those of run 019 (4,452 cells downsized, 165.09 um2 under 54% before
the spares). The placement and the result::

    spares: reach sites 37, 0 logic cells left beyond them
    spares: centring round 1: 37 groups moved towards their bins' centroids
    spares: centring round 2: 34 groups moved towards their bins' centroids
    spares: centring round 3: 24 groups moved towards their bins' centroids
    spares: centring round 4: 12 groups moved towards their bins' centroids
    spares: centring round 5: 9 groups moved towards their bins' centroids
    spares: centring round 6: 8 groups moved towards their bins' centroids
    spares: centring round 7: 8 groups moved towards their bins' centroids
    spares: centring round 8: 6 groups moved towards their bins' centroids
    spares: centring round 9: 1 groups moved towards their bins' centroids
    spares: centring round 10: 0 groups moved towards their bins' centroids
    spares: centring result: a group's centroid lies 0.6 um from its bin's centroid at the median, 4 over 5 um, the farthest spare_reg_file_2 at 14.6 um with 153 cells in its bin
    spares: reach 0 moves, 0 logic cells beyond 19500 dbu, farthest _086082_ at 19426 dbu
    spares: 65 groups placed, 845 cells
    spares cells added 845 removed 0 resized 4452 moved 0 nets rerouted 10964
    spares router violations 0
    after func ss setup wns 35.1 tns 0.0 hold wns 17.5 tns 0.0
    after func ff setup wns 121.8 tns 0.0 hold wns 6.2 tns 0.0
    after limits slew 0 capacitance 0 fanout 0
    after cells 56665 area 11854.87 um2 of 22120.54, utilization 53.592%, 90.22 um2 under 54%
    after ends under 130 ps: 870
    downsized cells 4452, under 130 ps on routed wires 0, ends fallen under it through them 0
    setup at SS 35.1 ps (release 1.1 35.0 ps, floor 33.0 ps), hold at FF 6.2 ps (floor 5 ps)

Four groups stay over 5 um from their bin's centroid, since moving them further would leave
a logic cell beyond the reach: the reach and the centroid rule pull apart where a unit's
cells are sparse. The spare report finds the farthest logic cell 19.43 um from a group
(limit 20 um), against 18.66 um in run 019.

Sign-off run
------------

``signoff run signoff/doppler_spares.toml --out build/signoff-spares``, without
``--record``::

    SIGNOFF PASS doppler_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults

Frozen table and goals pass: cells moved 0, removed 0, added 845, resized 4,452, setup at
SS +37.1 ps (run 019 +38.1 ps; the worst path is ``m_axis_tready`` to
``u_axis_out.m_axis_tdata[33]``, whose cells are all kept, so only its wires moved), hold at
FF +6.2 ps, 52.58 mW, leakage 0.970 mW, utilization 53.592%, drop 0.574%, clock skew 21.2 ps.

Own checks on the build
-----------------------

All pass, each bad input caught: clock tree at SS, TT and FF in both modes (``clk``
insertion 248.8 ps, skew 25.5 ps at SS; 65 spare flops tied, 65 expected), scan shift,
reset X check, SLVT share, views against flat timing (``make spares-checks``);
``make spares-equivalence`` EQUIVALENT; the floorplan and scan check and its bad input; the
spare-count bad inputs; the spare report (65 groups in 10 units, farthest logic cell
19.43 um, utilization 53.592%, five clock branches) and its bad input; the Liberty
comparison, largest 7.93 ps at SS, 6.03 ps at TT and 4.55 ps at FF, again on ``clk`` to
``scan_out[1]``, and its bad input.

Column of release 2.0
---------------------

Rebuilt on the centred block: 472 hold buffers (all at instance inputs from the column's
stream and scan ports; release 1.1's column has 1,074). Flat timing (``make
flat-timing-spares``) passes its 51 and 55 checks: SS setup +35.1 ps inside an instance,
west stream +55.2 ps, east stream +50.2 ps; FF hold +6.2 ps inside an instance, streams
+13.4 and +17.2 ps; slot bus +54.6 ps or more between every pair of neighbours. Its bad
inputs are caught. Feed rows: two rows 0.88% and 0.68%, three rows 0.62% and 0.29% (0.30%
at the instances).

``signoff run signoff/doppler_column_spares.toml --out build/signoff-column-spares``, with
its ``tool:`` row in ``tb/pending`` and without ``--record``::

    SIGNOFF FAIL doppler_column_spares (not signed off): 27 passed; failed: record; open: sdc; not applicable: frozen, antenna, rebuilt, goals, faults

``record`` fails only because ``runs/signoff.csv`` has no row of this configuration, which
the release run writes. Bench 13 of 13, gate-level 18 of 18, coverage 99.71% and 99.29%,
mutants 90% and 75% with release 1.1's column's survivors.

==================================  ===================  ===================
Column figure (sign-off)            release 1.1 (017)    release 2.0 (020)
==================================  ===================  ===================
Port setup at SS, hold at FF        +31.6, +15.7 ps      +59.2, +6.9 ps
Power, workload at TT               425.1 mW             421.1 mW
Drop, VDD and VSS                   0.322%, 0.197%       0.292%, 0.197%
Hold buffers of the column          1,074                472
==================================  ===================  ===================

What is open
------------

- Four groups stay over 5 um from their bin's centroid (the farthest 14.6 um).
- The release run of 2.0 from a clean checkout, with ``--record``.
